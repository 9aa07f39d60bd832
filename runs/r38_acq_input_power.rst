Release 1.7: power of ``acq_input`` against its budget
======================================================

The top's ``acq_input`` holds two register stages for each of the 140 acquisition nets. In the power breakdown
it drew 2.454 mW against 2.2 mW in release 1.5 (10 ns) and 2.567 mW against 2.44 mW in release 1.6 (9.0 ns),
typical corner, workload activity. Its registers draw what they drew when the budget was first written. The
rest of the figure is a share of the corridor repeaters, and that share is set by where the placer leaves
each port buffer. The budget is derived again below, with the difference taken from the design's margin.

How the breakdown counts repeaters
----------------------------------

Each acquisition net runs from its west-edge pin through a corridor and down the spine to its first-stage
register. Port buffering puts one buffer on the net (``inputN``), and the tree stage's long-wire repair
(``REPAIR_MAX_WIRE_LENGTH`` 600 um) puts repeaters on both sides of it, mostly ``sg13g2_buf_8``. The power
breakdown puts each cell in the unit named by the first level of its instance name. Repeaters between the pin and the
port buffer are named at the top (``wireN``) and fall in the repeaters row. Repeaters between the port buffer
and the register are named inside the unit (``u_acq_input/wireN``) and fall in ``acq_input``. The placer moves
the port buffer along the net towards its register, and it ends at a different place in each build. Two nets
of release 1.6 show the difference:

::

    acq1_data[5] -> input1817 (46, 2880) -> u_acq_input/wire4424 ... wire4298 (2114, 2010) -> spine_data[5] (2114, 1723)
    acq3_data[5] -> wire4623 (579, 1477) ... wire4621 (1665, 1477) -> input1887 (2226, 1512) -> spine_data[5] (2242, 1670)

Every repeater of the first net counts in ``acq_input``, and none of the second. The two stages of each route
sit close together near the partition pins (41 to 107 um apart on average per channel in release 1.6), not
with the first stage where the corridor meets the spine as the specification's floorplan places it. The whole
run therefore lies between the pin and the first stage. In release 1.6, 21 of the 140 second-stage inputs are
driven by a hold delay cell (8 in release 1.5).

.. list-table:: Repeaters counted in ``acq_input``, by channel (cells, mW)
   :header-rows: 1

   * - channel
     - release 1.5
     - release 1.6
     - mean port buffer x, 1.5 and 1.6 (um)
   * - 0 (south margin)
     - 89, 0.238
     - 94, 0.359
     - 1,453 and 1,458
   * - 1 (north margin)
     - 95, 0.330
     - 88, 0.298
     - 1,454 and 1,517
   * - 2 (west channel)
     - 34, 0.116
     - 13, 0.046
     - 1,738 and 1,976
   * - 3 (west channel)
     - 24, 0.098
     - 0, 0
     - 1,817 and 2,239

Over all 140 nets, repeaters and port buffers drew 2.139 mW in release 1.4, 2.139 mW in release 1.5 and
2.397 mW in release 1.6 (2.373 mW is release 1.5's at 9.0 ns). Of that, the unit held 0.642, 0.781 and
0.702 mW.

Breakdown
---------

``scripts/unit_power.tcl`` reads the netlist, SPEF, Liberty and activity that sign-off's power run read, as the
power breakdown does, and splits one unit by category. A cell counts in the unit column when the breakdown
counts it in the unit. The outside column holds the cells on the unit's nets that the breakdown counts
elsewhere, and the unit's share of the clock leaves that drive its registers. The register clock pins are the
breakdown's estimate, taken with every other register pin at zero toggle density. The breakdown puts every
clock tree cell in the clock trunk and spine tree row, so the leaves' share is no part of the unit's figure.

.. list-table:: ``acq_input`` by category, typical corner, workload (mW, cells in parentheses)
   :header-rows: 1

   * - category
     - 1.5, in the unit
     - 1.5, outside
     - 1.6, in the unit
     - 1.6, outside
   * - registers, data
     - 0.7336 (280)
     -
     - 0.8005 (280)
     -
   * - register clock pins
     - 0.9311
     -
     - 1.0350
     -
   * - repeaters, port to port buffer
     -
     - 1.1219 (356)
     -
     - 1.4562 (417)
   * - port buffers
     -
     - 0.2357 (141)
     -
     - 0.2384 (141)
   * - repeaters, port buffer to register
     - 0.7811 (242)
     -
     - 0.7024 (195)
     -
   * - hold delay cells
     - 0.0080 (14)
     - 0.0049 (5)
     - 0.0286 (29)
     - 0.0022 (4)
   * - output repeaters
     -
     - 0.0145 (3)
     -
     - 0.0064 (3)
   * - clock tree leaves, the unit's share
     -
     - 0.3337 (66)
     -
     - 0.3738 (69)
   * - tie cells, scan enable fanout
     - 0.0000 (286)
     -
     - 0.0000 (280)
     -
   * - leakage
     - 0.0004
     - 0.0003
     - 0.0004
     - 0.0003
   * - total
     - 2.4541
     - 1.7110
     - 2.5669
     - 2.0771
   * - power breakdown, ``u_acq_input``
     - 2.454
     -
     - 2.567
     -

The categories add up to the breakdown's figure to within 0.01% in both releases. The 141st port buffer is
the scan input that feeds a chain's first flop in the unit. The release 1.4 closing build gives 2.2766 mW
against the breakdown's 2.277 mW, with registers 1.633 mW and 0.642 mW of repeaters, so release 1.4 was over
2.2 mW as well.

::

    unit_power: u_acq_input categories 2.4541 mW, power breakdown 2.454 mW (.../aflao-r32/power/aflao_rast.rst), difference 0.00%
    unit_power: u_acq_input categories 2.5669 mW, power breakdown 2.567 mW (.../aflao-r34/power/aflao_rast.rst), difference 0.00%
    unit_power: u_acq_input with the outside cells on its nets 4.6440 mW

Where 2.2 mW came from
----------------------

The budget came in with the specification's first Power section (0fac34b), which gives no derivation for it.
It was written right after the power baseline of release 1.1, whose unit table gives ``acq_input`` 2.11 mW:
registers 1.66 mW and logic 0.45 mW. Each top row of that first table lies 0.02 to 0.13 mW above release 1.1's
figure (``readout_engine`` 6.17 to 6.3, ``command_decoder`` 1.48 to 1.5, ``mbist_controller``, ``test_control``
and the rest of the spine 2.21 to 2.3), so 2.2 mW reads as release 1.1's figure rounded up. This is inferred
from the figures; no document states it. Release 1.6 scaled the 2.2 mW by 46.6 / 42.0 to 2.44 mW.

The registers did not move: 1.66 mW in release 1.1, 1.633 in 1.4 and 1.665 in 1.5, all at 10 ns, with the
clock pins at 0.931 mW of it. The sample registers' clock pins and the port buffers are therefore not what
the budget missed. What it missed is the share of corridor repeaters that the breakdown counts in the unit.
Release 1.1 happened to give the unit 0.45 mW of repeaters, and the budget left 0.54 mW beside the registers.
Later placements gave it 0.642 and 0.781 mW at 10 ns.

Flow changes weighed
--------------------

.. list-table:: Flow changes against ``acq_input`` (estimates from the breakdown above)
   :header-rows: 1

   * - change
     - ``acq_input``, 1.5 and 1.6 (mW)
     - effect elsewhere
   * - place each port buffer beside its first-stage register and fix it there
     - 1.673 and 1.865
     - the repeaters row takes the 0.781 and 0.702 mW, 2.320 + 0.702 = 3.02 against 2.55 mW in 1.6
   * - keep each port buffer at its pin
     - about 3.6 and 4.0
     - every corridor repeater moves into the unit
   * - ``sg13g2_buf_4`` for the ``sg13g2_buf_8`` repeaters on these nets
     - 2.304 and 2.438
     - 0.21 and 0.26 mW less outside; timing and slew not checked

The last row replaced the cell of the 532 and 509 ``buf_8`` repeaters in a session of each closing build, with
the same SPEF, and read the power again. It brings release 1.6 only 0.002 mW under its budget, which is far
inside the 0.33 mW by which the unit's repeater share has moved between builds. Release 1.5 stays over. The
first two rows move power between two budget rows and save none. A longer ``REPAIR_MAX_WIRE_LENGTH`` would cut
the count of repeaters (the repair warns ``RSZ-0065 max wire length less than 1483u increases wire delays``),
but the 600 um limit was set for the host-link nets' capacitance after extraction, and it was not estimated.
No flow change brings the unit inside its budget at the cause, so the budget is derived again.

Budget
------

``acq_input`` takes release 1.5's figure at 10 ns scaled by 46.6 / 42.0, 2.454 x 46.6 / 42.0 = 2.72 mW, and the
margin gives up the 0.28 mW (1.55 to 1.27 mW). Release 1.6 holds it with 0.153 mW to spare. No other row changes,
and the seven rows still add up to 208.80 mW. The specification (Power) gives the derivation and the reason.

Running the script
------------------

``make unit-power`` runs it on the top's sign-off run and power breakdown (build/power/unit_acq_input.txt),
and ``make -j2 signoff`` ends with it. It takes 16 s on the top. It exits with status 1 on a missing variable or input file (the power script, a
Liberty, the database, the SPEF, the activity, ``ports.sdc`` or the report), on a unit that the report does not
list, and when the categories differ from the report's unit figure by more than 0.5%. On the bad input of
tests/cases/unit_power_registers_only (the release 1.6 report with the unit's total set to its registers
column, ``make unit-power-bad-input``) it ended with exit status 1::

    unit_power: FAIL the categories of u_acq_input add up to 2.5669 mW, the power breakdown gives 1.836 mW

Not checked
-----------

* The timing, slew and capacitance of the ``buf_4`` trial at the slow and fast corners. The power estimate
  keeps release 1.6's parasitics and placement.
* Release 1.1's database is not kept, so its 0.45 mW of repeaters could not be split by net, and the reading
  of 2.2 mW as release 1.1's figure rounded up rests on the figures alone.
* The longer wire-repair limit was not tried, and neither was placing the first stage where the corridors
  meet the spine.
* The script finds port buffers by their ``inputN`` names. Its outbound trace follows every buffer from the
  unit's registers, so in a unit with logic between its registers (``readout_engine``) that category also holds
  fanout buffers.
