Aflao-RAST integration notes
============================

Aflao-RAST is delivered as one hard block, ``aflao_rast``, of 4,500.28 by 2,927.44 um (13,174,300 um2) in IHP SG13G2, with the
four ``rast_channel`` partitions merged into its GDS. It takes the four acquisition streams from the ADC capture
block on its west edge, talks to the display memory controller on its east edge, and has its test and status
ports on its south edge. The clock enters at the southwest corner, beside the ADC capture block that shares the
clock pad. Its behaviour and ports are given in the Aflao-RAST specification and the Aflao-RAST interface
specification.


Clock assumption
----------------

Every port budget of this block counts from the mean clock arrival at the block's own registers, not from the
clock pin. The chip must therefore balance the clocks of the ADC capture block and of the display memory
controller to that arrival. If the chip wired the clock pad straight to the ADC capture block, its data would
switch around this block's capture edge, about one insertion delay after the pad, and the acquisition budget
would not hold.

The block's own tree is limited to 5.1 ns of insertion delay from the ``clk`` pin to any flop or macro clock
pin at the slow corner, with 0.6 ns of skew across both levels. The chip must balance the ADC capture block and the
display memory controller to the mean insertion delay below, at each corner.

.. list-table:: Clock insertion delay from the ``clk`` pin, every flop and macro clock pin of both levels
   :header-rows: 1

   * - Corner
     - Mean insertion delay
     - Earliest to latest sink
     - Mean at the top's own registers
   * - slow (1.08 V, 125 C)
     - 3.615 ns
     - 3.515 to 3.786 ns
     - 3.596 ns
   * - typical (1.20 V, 25 C)
     - 2.344 ns
     - 2.277 to 2.457 ns
     - 2.310 ns
   * - fast (1.32 V, -40 C)
     - 1.647 ns
     - 1.601 to 1.737 ns
     - 1.618 ns

These are late arrivals with the 5% on-chip-variation derate, measured over all 20,925 sinks of the merged
design by the flat timing check of ``make checks`` in ``func``, on sign-off's extraction of both levels in the
closing build of release 1.7 at 38ac571 (runs/r40_closing_build.rst). The top's own registers sit 0.019 ns
before the mean over all sinks at the slow corner and spread over 0.135 ns, and each partition copy's mean lies
within 0.042 ns of theirs at every corner.

Port budgets
------------

The budgets below are the external share of each cycle, measured from the mean clock arrival. Minimum delays
are 0. Every input is assumed to be driven by ``sg13g2_buf_4``, and every output carries 10 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Modes
     - Period
     - Input delay
     - Output delay
   * - ``acq*``
     - ``func``, ``bist``
     - 9.0 ns
     - 4.5 ns
     -
   * - ``cmd_*``, ``ro_*``
     - ``func``, ``bist``
     - 9.0 ns
     - 5.5 ns
     - 5.5 ns
   * - all other ports
     - ``func``, ``bist``
     - 9.0 ns
     - 3.6 ns (40%)
     - 3.6 ns (40%)
   * - every port
     - ``shift``
     - 40 ns
     - 16 ns (40%)
     - 16 ns (40%)

The acquisition budget is short because the ADC capture block is adjacent. The command and readout budgets are
longer because the display memory controller is far away. Both are the neighbours' absolute delays, so they
stayed in ns when the grade went from 10 ns to 9.0 ns, and the block's own share of these paths went from 4.5
and 5.5 ns to 3.5 ns. In ``func`` and ``bist``, ``rst_n`` has no budget: it
may change at any time, and its release is synchronized inside the block. In ``shift`` it drives every reset
pin directly and may change only in the window of Reset and mode sequencing (Scan test).

In the closing build of release 1.6 (commit 9b55547) the command and readout budgets leave the slack below at the
slow corner, in ``func`` and ``bist`` alike, from the flat timing check, which counts each budget from a register
near the mean insertion delay given above. ``ro_ready`` and ``cmd_valid`` meet one gate ahead of their registers
(Aflao-RAST specification, Readout and Command decoder).

.. list-table:: Worst ``cmd_*`` and ``ro_*`` paths, flat timing check, slow corner
   :header-rows: 1

   * - Direction
     - Path
     - Slack
   * - input
     - ``ro_ready`` to the ``u_readout_engine/ro_data`` registers
     - +0.157 ns
   * - input
     - ``cmd_valid`` and ``cmd_last``
     - above +0.5 ns
   * - output
     - ``u_readout_engine/ro_data[42]`` to ``ro_data[42]``
     - +0.335 ns

Partition budgets
-----------------

Each ``rast_channel`` copy is timed at its own level against the budgets below, counted from the mean clock
arrival at the partition's own sinks. Its inputs are registered at the edge and its outputs come from
registers, so the top keeps 60% of the period for the spine logic and wires on each side of a partition pin.
The BIST broadcast inputs (``mbist_*``) are split half and half in ``func`` and ``bist``. Their few wires come
from registers beside the partitions, with over 2.5 ns to spare in release 1.5's flat check at 9.0 ns, while
the partition's hold delay on those inputs took its whole 3.6 ns share (runs/r33_grade_9ns.rst).
The minimum input delay of -0.5 ns leaves cross-level skew and on-chip variation on the partition's side,
where its own hold repair sees them. ``rst_n`` reaches only the reset synchronizer (and, in shift, every
register through the test bypass), so it has a bound instead of a clocked budget, and its hold checks are cut:
removal is the synchronizer's job in ``func`` and ``bist``, and the scan protocol's window in ``shift``.

.. list-table:: Partition port budgets, from the mean arrival at the partition's sinks
   :header-rows: 1
   :widths: 14 10 16 16 16 16 12

   * - Modes
     - Period
     - Input delay, max / min
     - Output delay, max / min
     - Partition's share
     - Top's share
     - ``rst_n`` bound
   * - ``func``, ``bist``
     - 9.0 ns
     - 5.4 / -0.5 ns
     - 5.4 / 0.0 ns
     - 3.6 ns
     - 5.4 ns
     - 4.5 ns
   * - ``func``, ``bist``, ``mbist_*`` inputs
     - 9.0 ns
     - 4.5 / -0.5 ns
     -
     - 4.5 ns
     - 4.5 ns
     -
   * - ``shift``
     - 40 ns
     - 24.0 / -0.5 ns
     - 24.0 / 0.0 ns
     - 16.0 ns
     - 24.0 ns
     - 20.0 ns

The flat timing check of the release 1.6 closing build (commit 9b55547, boundary figures taken again at 942986f)
reads the four partition copies with the top, each on its own extraction, and reports the worst path through
any functional partition pin, into and out of the partitions. These are the slacks that close the budgets above
across the boundary.

.. list-table:: Worst slack of paths through a partition pin, flat, closing build
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``, ``bist``
     - slow
     - +1.145 ns
     - +1.286 ns
   * - ``func``
     - typical
     - +4.161 ns
     - +0.749 ns
   * - ``func``, ``bist``
     - fast
     - +5.847 ns
     - +0.442 ns
   * - ``shift``
     - slow
     - +11.965 ns
     - +1.286 ns
   * - ``shift``
     - fast
     - +16.948 ns
     - +0.442 ns

The partition's budgets assume the mean arrival at its own sinks. Measured from the partition's clock root
(the first cell on its ``clk`` net) in the same flat runs, that mean is the same for all four copies within
6 ps.

.. list-table:: Mean clock insertion delay inside a partition, from its clock root
   :header-rows: 1

   * - Corner
     - Mean over the four copies
     - Range over the copies
   * - slow
     - 1.781 ns
     - 1.779 to 1.785 ns
   * - typical
     - 1.168 ns
     - 1.167 to 1.171 ns
   * - fast
     - 0.823 ns
     - 0.822 to 0.825 ns


Margin on partition arcs
------------------------

The top's sign-off times each ``rast_channel`` copy by its Liberty view. The views are written without the
5% on-chip-variation derates, and their setup and hold arcs are single values, so the timer uses them
whatever the slews at the partition pins. On paths into a partition its own clock tree and its data path
from the pin to the register are timed underated. The views' clock-to-output arcs are cell delays and take
the top's derates. A timing run that reads the partition views must add the margins below to every setup
and hold check on an arc through a partition pin.

.. list-table:: Margin on partition arcs
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - 0.40 ns
     - 0.35 ns
   * - typical
     - 0.25 ns
     - 0.20 ns
   * - fast
     - 0.20 ns
     - 0.15 ns

The margins are read path by path with scripts/boundary_paths.sh: for each group of partition pins, the worst
path of the top's sign-off session on the views against the same group's worst in the flat check. Into the
partitions the difference is split into the derate on the partition's clock tree, the derate on its data path
from the pin to the register, the top's side and the rest. The two derates take 0.17 to 0.22 ns at the slow
corner. The rest comes from the context in which the views are written: each arc counts the partition's clk
port net and the ``sg13g2_buf_4`` driving cell that the constraints put on the data inputs, and the slews at
the first cells inside, which are slower in the top than in that context. Each margin covers the largest
difference at its corner in any release built since 1.6, rounded up to 0.05 ns, and the fast hold margin stays
at 0.15 ns.

.. list-table:: Flat minus sign-off on partition arcs, largest difference, slow / typical / fast (ns)
   :header-rows: 1

   * - Build
     - Setup into
     - Hold into
     - Setup out of
   * - release 1.6, 9b55547
     - -0.374 / -0.218 / -0.131 (``rd_credit``)
     - -0.266 / -0.157 / -0.096
     - at most 0.037
   * - release 1.7, 38ac571
     - -0.389 / -0.227 / -0.139 (``rd_credit``)
     - -0.257 / -0.152 / -0.090
     - at most 0.049
   * - release 1.8, ff65c1e
     - -0.388 / -0.219 / -0.152 (``rd_credit``, fast ``scan_in``)
     - -0.322 / -0.185 / -0.113 (``mbist_b_exp``)
     - at most 0.058

Release 1.8's slow hold and fast setup differences exceed release 1.7's margins of 0.30 and 0.15 ns, so those
two margins became 0.35 and 0.20 ns. ``bist``, read at its slow and fast corners, gives the same worst groups
and figures as ``func`` (runs/r41_open_items.rst, runs/r44_closing_build.rst). ``make boundary-paths`` judges each corner's largest difference against the margins
above, and ``make signoff`` runs it.

The views cannot carry the derate themselves, because ``write_timing_model`` writes the same arcs with and
without it, and a written check arc does not keep its clock and data parts apart. The top's sign-off
therefore stays up to 0.39 ns from the flat check on partition arcs, more than 50 ps, and the margin stands
in for it. Two checks are not in the views at all and are timed by the flat check only. The release of
``rst_n`` from the top's synchronizer (``u_test_control/u_reset_sync/stage2``) into each partition's reset
synchronizer (``u_reset_sync``) has no hold arc in the view, and the flat check of release 1.7 gives it +1.925 /
+1.119 / +0.674 ns of removal slack. In ``shift`` the 20 ns bound on ``rst_n`` ignores clock latency, which
the view's arc cannot leave out. The view's recovery arc on ``rst_n`` is 1.3 to 3.5 ns more pessimistic
than the flat check.


Reset and mode sequencing
-------------------------

The block has one reset, ``rst_n``, asserted asynchronously and released through an internal synchronizer.
The static inputs ``test_mode``, ``scan_en`` and ``mbist_mode`` select the mode. ``mbist_mode`` is taken only
while the block is in reset, and it must be stable from the assertion of ``rst_n`` until three cycles after its
release.

Functional start-up:

1. Hold ``rst_n`` low with ``test_mode``, ``scan_en`` and ``mbist_mode`` at 0.
2. Release ``rst_n``. The block clears its planes for about 1,024 cycles and then raises ``cmd_ready``.
3. Write the settings of each channel, set CONTROL enable, and send COMMIT. Drawing starts at the next trigger.

Memory BIST:

1. Hold ``rst_n`` low with ``mbist_mode`` at 1.
2. Release ``rst_n``, raise ``mbist_start`` and hold it high.
3. Wait for ``mbist_done``, at most 11,000 cycles, and read ``mbist_fail`` and ``mbist_macro``.
4. Return to function through a reset with ``mbist_mode`` at 0, which clears the planes again.

In BIST mode the block ignores the acquisition streams and does not take commands, so the ADC capture block
may keep streaming. After scan test the SRAM contents are undefined, and a functional reset must follow.

Scan test:

1. Set ``test_mode`` to 1 and keep it there for the whole test. ``rst_n`` then bypasses the synchronizers and
   drives the reset pin of every register of both levels.
2. Hold ``rst_n`` high through every shift.
3. Change ``rst_n`` only while ``clk`` is stopped: at least 20 ns (half the shift period) after the last rising
   edge of ``clk`` and at least 20 ns before the next, both at the block's pins. A pattern that pulses
   ``rst_n`` in a capture cycle therefore gives no ``clk`` edge within 20 ns of either change.

Sign-off times the release of ``rst_n`` in ``shift`` against a 20 ns bound from the pin to every reset pin,
recovery time included, at both levels and in the flat check. It does not time removal in ``shift``: the window
leaves 20 ns after the last edge, and the block's insertion delay is limited to 5.1 ns (Clock assumption).


Scan
----

The block uses full scan with mux-D flops. In scan shift ``test_mode`` and ``scan_en`` are 1 and ``clk`` runs at
25 MHz. ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` controls the flops directly during test,
within the window of Reset and mode sequencing (Scan test), and ``scan_en`` opens every clock gate. The SRAMs
are on no chain.

The capture cycles, with ``scan_en`` at 0, are timed at the same 25 MHz. ``scan_en`` itself is timed in the
shift mode at both levels with the budget of the other south-edge ports, so it must settle at every scan flop
within one shift cycle.

``scan_in`` and ``scan_out`` are on the south edge under the spine and are 44 bits wide. The top's four chains
come first in the port vectors, followed by the ten chains of each of channel 0 to 3. Each chain stays inside
its level, holds at most 500 flops, and is within 10% of the longest chain in the block.


Memory BIST use
---------------

BIST runs March C- on both ports of all sixteen SRAMs in parallel. A run takes 10,263 cycles from the first
edge at which ``rst_n`` and ``mbist_start`` are both high to ``mbist_done`` when ``mbist_start`` is high as
``rst_n`` rises, 10,262 when it rises one cycle later, and 10,261 when it rises later still.
``mbist_fail[N]`` names the failing partition and ``mbist_macro[2N+1:2N]`` the lowest-numbered failing bank in
it. ``mbist_done`` and the results stay until the next reset. The run is started once per reset. Nothing is
added on the functional SRAM paths beyond each macro's own BIST multiplexer.


Power
-----

Power of one ``rast_channel`` on the sustained workload (the testbench's ``workload`` run, ``func``, 111.1 MHz),
from the sign-off extraction of the release 1.6 closing build at 9b55547 (``make power-corners``,
runs/r35_closing_build.rst). The whole design takes 198.28 mW at the typical corner, of which the top's own
cells are 20.81 mW.

.. list-table:: ``rast_channel`` power on the workload (mW)
   :header-rows: 1

   * - corner
     - total
     - internal
     - switching
     - leakage
     - of which SRAM
   * - slow (1.08 V, 125 C)
     - 35.35
     - 29.91
     - 5.39
     - 0.050
     - 12.08
   * - typical (1.20 V, 25 C)
     - 44.35
     - 37.79
     - 6.55
     - 0.011
     - 15.63
   * - fast (1.32 V, -40 C)
     - 55.81
     - 47.90
     - 7.88
     - 0.025
     - 20.54

Sign-off's power analysis weighs each SRAM's enable pins as independent, while the RTL ties ``A_MEN`` to
``A_REN`` and ``B_MEN`` to ``B_WEN``. The project's estimate with the tied enables (scripts/power_breakdown.py,
runs/r16_power_baseline.rst, SRAM power) counts the SRAM clock pins with each corner's SRAM Liberty at 9.0 ns.
A power plan should take the larger figure of each row.

.. list-table:: ``rast_channel`` power on the workload at 9.0 ns, as signed off and with the tied SRAM enables (mW)
   :header-rows: 1

   * - corner
     - sign-off's figure
     - SRAM clock pins added by the tied enables
     - estimate with the tied enables
   * - slow
     - 35.35
     - 8.81
     - 44.16
   * - typical
     - 44.35
     - 11.56
     - 55.91
   * - fast
     - 55.81
     - 14.64
     - 70.45

With the tied enables the partition would be 9.3 mW over its 46.6 mW goal at the typical corner, and the design
(four copies) about 35.7 mW over 208.8 mW. The goals are judged on sign-off's figure.


Density and fill
----------------

Neither level draws metal or active fill. On the hand-off GDS of release 1.7 the kit's density deck
(``make density``, runs/r43_density.rst) puts markers on the minimum-density rules only: global Activ, Metal1 to
Metal5, TopMetal1 and TopMetal2, and Activ and Metal1 to Metal5 in some 800 um windows. No maximum-density, LBE or
slit-density rule has a marker on either level. The chip's fill must bring the block's area to the minimum
densities. Global densities of ``aflao_rast`` with its four partitions (%):

.. list-table::
   :header-rows: 1

   * - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
   * - 30.74
     - 19.74
     - 25.14
     - 16.62
     - 20.08
     - 17.40
     - 9.80
     - 10.79
     - 15.95


Hand-off views
--------------

``make views`` writes every view below into build/handoff from the released layout of each level, which is its
second ECO round (``eco2``) built from the RTL. ``make`` builds them from a clean checkout, and ``make
signoff`` writes them first and adds the resolved constraints once sign-off has run. LEVEL stands for
``rast_channel`` or ``aflao_rast``.

.. list-table:: Hand-off views, in build/handoff
   :header-rows: 1
   :widths: 40 45 15

   * - View
     - File
     - Make target
   * - GDS, the top's with the four partition layouts merged
     - ``LEVEL.gds``
     - ``views``
   * - LEF abstract with pins, obstructions and supply pins
     - ``LEVEL.lef``
     - ``views``
   * - Liberty timing models at the slow, typical and fast corners, without a driving cell on ``clk``, on
       sign-off's extraction
     - ``LEVEL_{slow,typ,fast}.lib``
     - ``views``
   * - clock sinks beside each Liberty view, with the earliest, latest and mean arrival from ``clk``
     - ``LEVEL_{slow,typ,fast}.clock``
     - ``views``
   * - routed Verilog netlist with scan and clock trees
     - ``LEVEL.v``
     - ``views``
   * - SPEF at each corner that sign-off extracts
     - ``LEVEL_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef``
     - ``views``
   * - constraint sources of each mode
     - ``constraints/LEVEL.{func,bist,shift,clock,ports}.sdc``
     - ``views``
   * - resolved SDC of ``func``, ``bist`` and ``shift``, with the port budgets above
     - ``LEVEL.{func,bist,shift}.sdc``
     - ``handoff-sdc``, after sign-off
   * - pin order by edge
     - ``LEVEL.pins``
     - ``views``
   * - macro, BIST and scan map
     - ``macro_map.rst``, also doc/macro_map.inc
     - ``views``
   * - spare islands of both levels
     - ``spare_islands.rst``, also doc/spare_islands.inc
     - ``views``

Figures that rest on an abstract or a typical-only SRAM model are marked as estimates where they are reported.


Standard-cell Liberty
---------------------

From release 1.5 every stage reads one standard-cell Liberty, the PDK's revision 0.1.4, at each corner:

* $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
* $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
* $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

flow/common/liberty.mk gives these files to synthesis and its mapping, placement and repair, the clock tree,
routing, both ECO rounds and the abstracts that write the Liberty views. Sign-off names the same files in a
``[[corner]]`` entry per corner of signoff/rast_channel.toml and signoff/aflao_rast.toml, and the power
scripts, the view clock check and the flat check read them too. The SRAM is timed everywhere by the kit's own
Liberty (RM_IHPSG13_2P_1024x32_c2_bm_bist in $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib). The kit has no
-40 C view of the SRAM, so its fast view at -55 C (``fast_1p32V_m55C``) stands in at the fast corner. The
cells' LEF and GDS are still the flow platform's.

Up to release 1.4 the flow and sign-off read the flow platform's revision 0.1.3 and the flat check 0.1.4.
Revision 0.1.3 holds the same cells, with timing tables that differ in a few cells and nominal pin capacitances
where 0.1.4 gives a range. A timing run on the hand-off views of release 1.5 should read revision 0.1.4.


Pin order
---------

The pin order of each level is written from its routed database into ``build/handoff/aflao_rast.pins`` and
``build/handoff/rast_channel.pins``. Each signal pin has one line with its edge, name, layer, the centre of its
shape (x and y in um), its width along the edge in um and its direction. The lines run north, east, south and
west, west to east on the north and south edges and south to north on the east and west edges. The supply pins
are stripes over the core rather than edge pins, so they are given with their layer and number of stripes
only. Exact pin positions are taken from these files, because they can move with each build.

.. list-table:: ``aflao_rast`` pins by edge
   :header-rows: 1
   :widths: 10 34 46 10

   * - Edge
     - Place
     - Ports
     - Pins
   * - west
     - southwest corner
     - ``clk``, ``rst_n``
     - 2
   * - west
     - south margin, under ``u_channel0``
     - ``acq0_data``, ``acq0_trig``, ``acq0_trig_pos``
     - 35
   * - west
     - west channel, between ``u_channel0`` and ``u_channel1``
     - ``acq2_*``, ``acq3_*``
     - 70
   * - west
     - north margin, above ``u_channel1``
     - ``acq1_data``, ``acq1_trig``, ``acq1_trig_pos``
     - 35
   * - east
     - centred on the east channel
     - ``cmd_*``, ``ro_*``
     - 102
   * - south
     - under the spine
     - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, ``mbist_*``, ``stat_overflow``,
       ``stat_cmd_error``
     - 110
   * - north
     - none
     -
     - 0

Inside each group the pin placer sets the order, and bits of one bus are not kept in sequence (the
``scan_in`` and ``scan_out`` bits are interleaved, for example).

Every pin of ``rast_channel`` is on the east edge of its own layout, in five groups from south to north.

.. list-table:: ``rast_channel`` pins, south to north on its own east edge
   :header-rows: 1
   :widths: 24 66 10

   * - Group
     - Ports
     - Pins
   * - clock, reset and samples
     - ``clk``, ``rst_n``, ``smp_trig``, ``smp_trig_pos``, ``smp_data``
     - 37
   * - test and scan
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``stat_ready``, ``stat_overflow``
     - 24
   * - BIST
     - ``mbist_*``
     - 32
   * - readout
     - ``rd_*``
     - 68
   * - configuration
     - ``cfg_*``
     - 36

The top's file also gives each partition instance with its orientation, origin and outline. A pin at (x, y)
in the partition's own file lies at the following place in the top, where (X, Y) is the instance origin.
Every copy has its pin edge facing the spine. The groups run north to south in ``u_channel0`` and
``u_channel2``, and ``u_channel2`` and ``u_channel3`` have their pins on the west side of their outline.

.. list-table:: Partition pins in the top
   :header-rows: 1

   * - Instance
     - Orientation
     - Pin position in the top
   * - ``u_channel1``
     - R0
     - (X + x, Y + y)
   * - ``u_channel0``
     - MX
     - (X + x, Y - y)
   * - ``u_channel3``
     - MY
     - (X - x, Y + y)
   * - ``u_channel2``
     - R180
     - (X - x, Y - y)


Macro, BIST and scan map
------------------------

Each SRAM is tested by the collar of its own bank. Its BIST result appears as one bit of ``mbist_fail`` and,
when it is the lowest failing bank of its partition, as the code in ``mbist_macro``. A failing bank 0 and a
fault-free partition both give the code 0, and ``mbist_fail[N]`` tells them apart.

The map below is generated from the routed netlists of both levels and the traced scan chains, and the fail
bit and ``mbist_macro`` field of each macro are traced in the netlists from its collar's fail register to the
top's ports. The chain columns give the partition chains that hold the registers of the collar and of the bank
pipeline, followed by the top chains through that partition copy. The copy below was written by the closing
build of release 1.4 (runs/r30_closing_build.rst), and the release 1.5 closing build will write it again.

.. include:: macro_map.inc


Spare islands
-------------

Both levels carry islands of spare cells for metal-only fixes. Every island holds two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
``sg13g2_xor2_1``, ``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_1``, and four ``sg13g2_tielo``. Every input is tied low
through the island's own tie cells (nets ``spare_N_tieK``) and every output is open. The cells are named
``spare_N_KIND_I`` and placed fixed. The flop is held in reset with its clock tied, and is on no scan chain.

Every register of each level lies within 150 um (Manhattan) of an island with the whole mix. A fix takes the
nearest spares from an island that is already opened or whose loss keeps that reach, lifts the inputs that it
needs off the tie nets, and is routed on the metal layers alone. Because each island holds one flop, only 12
of the partition's 58 islands could each be spent without a register falling out of reach on the release 1.3
layout. The islands of a partition lie at the same place in each of the four copies, turned with the copy as
the pin order table gives.

The method of a metal-only fix is kept in flow/common/metal_eco.tcl, with the rule above for choosing spares
(runs/r29_zoom_off_eco.rst).

Release 1.4 added CONTROL ``zoom_off`` to the partition in metal alone, with three spare flops of islands 54,
53 and 49 and a NOR2 and an INV of island 49 in every copy (Aflao-RAST releases, Release 1.4). From release
1.5 the bit is part of the RTL, and its registers are placed and stitched by the flow like every other
register, so it takes no spare.

The table below is generated from the released databases by ``make views`` and lists any cells in use. The copy
here was written by the closing build of release 1.6 (runs/r35_closing_build.rst): 55 islands in the partition
and 29 at the top, none in use.

.. include:: spare_islands.inc
