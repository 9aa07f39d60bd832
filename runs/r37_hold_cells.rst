Release 1.7: hold cells of the partition, release 1.5 against release 1.6
==========================================================================

Hold cells took 5.36% of ``rast_channel``'s standard-cell area in release 1.5 and 7.21% in release 1.6, 695 cells
more on the same netlist and the same placed database (``3_place.odb`` has one digest in both closing builds). The
growth comes from the clock tree stage of release 1.6, which leaves the ``clk`` port's 1.49 mm net without a
repeater (b492953). The 9.0 ns grade and the BIST input split do not change it, and the 250 um buffer distance
adds cells only without that repeater. Putting ``-repair_clock_nets`` back at 250 um brings the tree stage and global route back to release
1.5's count.

Hold cells by class
-------------------

scripts/hold_cells_by_class.tcl finds the hold cells by the rule of scripts/hold_buffers.tcl (the resizer's
``hold<N>`` buffers and every ``sg13g2_dlygate*``) and classes each one. A cell whose chain of buffers, inverters
and delay cells starts at an input port takes the port's class. Any other cell is traced forward through every
combinational cell to the pins with a setup or hold check, and takes the first of macro pins, output ports, scan
pins (``SCD``, ``SCE``) and register pins among them. The totals equal the hold-buffer check of each closing build
(1,922 cells, 31,385.5 um2, 5.36%, and 2,617 cells, 42,734.6 um2, 7.21%). Counts on the ``eco2`` round's
``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - class
     - 1.5 cells
     - 1.5 area (um2)
     - 1.6 cells
     - 1.6 area (um2)
   * - BIST inputs (``mbist_*`` ports)
     - 80
     - 1,306.4
     - 75
     - 1,224.7
   * - scan (``scan_in``, ``scan_en``, ``test_mode`` ports, ``SCD`` and ``SCE`` pins)
     - 846
     - 13,814.8
     - 1,262
     - 20,608.0
   * - other input ports
     - 196
     - 3,200.6
     - 195
     - 3,184.3
   * - macro pins (SRAM data, address, enables)
     - 690
     - 11,267.4
     - 831
     - 13,569.9
   * - output ports
     - 0
     - 0.0
     - 1
     - 16.3
   * - register to register
     - 110
     - 1,796.3
     - 253
     - 4,131.4
   * - total (share of cell area)
     - 1,922 (5.36%)
     - 31,385.5
     - 2,617 (7.21%)
     - 42,734.6

Three classes grew, all of them paths between registers or into the SRAMs: scan pins by 416 cells (``Q`` to the
next flop's ``SCD``), register to register by 143 and macro pins by 141. The port classes did not grow, so the
BIST split and the input budgets are not the cause. The flow's hold requirement is also unchanged: every input has
``-min -0.5`` against the mean clock arrival in both builds' sign-off SDC, ``set_clock_uncertainty -hold 0.05``,
the 0.95 / 1.05 derates and ``HOLD_SLACK_MARGIN = 0.1`` are the same, and no flow constraint reads the margins on
partition arcs (integration guide, Margin on partition arcs).

Where the cells went in
-----------------------

Cells added at each step, from the databases of each step (the class as of that step):

.. list-table::
   :header-rows: 1

   * - step
     - release 1.5
     - release 1.6
   * - tree stage (``4_cts.odb``)
     - 1,705 (scan 686, macro 676, register 109)
     - 2,143 (scan 875, macro 815, register 242)
   * - global route (``base/6_final.odb``)
     - 77
     - 52
   * - first ECO round
     - 137 (scan 112)
     - 421 (scan 366)
   * - second ECO round
     - 3
     - 1

The tree stage's own log shows the larger need before any cell was added::

    release 1.5  [INFO RSZ-0046] Found 1527 endpoints with hold violations.
                        0 |  0 |  0 |  0 | +0.0% | -0.903 | -184.026 | g_bank[1].u_sram/u_macro/B_DIN[15]
    release 1.6  [INFO RSZ-0046] Found 2226 endpoints with hold violations.
                        0 |  0 |  0 |  0 | +0.0% | -1.043 | -246.840 | g_bank[1].u_sram/u_macro/B_DIN[15]

The development build at bdb621b (9.0 ns, BIST split, 200 um with ``-repair_clock_nets``) found the same 1,527
endpoints and inserted the same 1,705 cells at the tree stage as release 1.5, so the period and the split do not
move the tree stage's hold repair.

Cause
-----

The tree stage was run again on release 1.6's placement with each combination of the two tree settings (2
threads, ``do-cts`` in a work folder of its own, the flow's files unchanged otherwise). Hold cells in each
``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - buffer distance
     - ``-repair_clock_nets``
     - hold cells
     - share of cell area
   * - 200 um
     - yes (release 1.5)
     - 1,705
     - 4.79%
   * - 250 um
     - yes
     - 1,703
     - 4.81%
   * - 200 um
     - no
     - 1,943
     - 5.42%
   * - 250 um
     - no (release 1.6)
     - 2,143
     - 5.98%

The distance alone changes nothing. Without the port repeater the ``clk`` port drives the register tree's first
buffer (``delaybuf_69_clk``) close by and the root of the other tree (``clkbuf_0_clk``, which serves the SRAMs and
the clock gates of the readout slots, the BIST collars and the configuration) 1.49 mm away. The tree stage times
that net on placement parasitics, and the two ends share no buffer, so reconvergence takes nothing back. Read with
the tree stage's own constraints on the database written just before its hold repair (fast corner), a scan path
from the bank pipeline into a readout word::

    250 um, no repeater (release 1.6)
       0.163    0.163 ^ clk (in)                                   launch, to delaybuf_69_clk
       0.445    0.445 ^ clk (in)                                   capture, to clkbuf_0_clk
       0.000    1.438   clock reconvergence pessimism
               -0.180   slack (VIOLATED)
    200 um, with repeater (release 1.5)
       0.129    0.129 ^ clk (in)
       0.096    0.225 ^ wire7097/X (sg13g2_buf_16)
      -0.031    1.299   clock reconvergence pessimism
               -0.031   slack (VIOLATED)

(``g_bank[0].u_pipeline/return_data[29]`` to ``u_readout/g_bank[0].words[0][125]`` ``SCD``.) The clock gates are
balanced at the slow corner only, within 0.05 ns in both runs' logs. At the fast corner the capturing flop's clock
pin is reached 0.363 ns after the launching one's without the repeater and 0.245 ns after it with the repeater.
Endpoints under the 0.1 ns margin before the tree stage's hold repair, fast corner:

.. list-table::
   :header-rows: 1

   * - endpoints
     - 200 um, repeater: count, worst (ns)
     - 250 um, no repeater: count, worst (ns)
   * - register ``D``
     - 220, -0.043
     - 914, -0.235
   * - ``SCD`` and ``SCE`` from registers
     - 694, -0.090
     - 663, -0.267
   * - SRAM pins
     - 378, -0.436
     - 381, -0.557
   * - paths from ports
     - 214
     - 316

Sign-off's extraction does not show that skew. In release 1.6's sign-off (``func``, fast) the port reaches
``delaybuf_69_clk`` at 0.0759 ns and ``clkbuf_0_clk`` at 0.1350 ns, the mean register arrival is 1.925 ns against
1.961 ns at the slow corner, and along the 4,713 links of the scan chains the capture flop is never more than
0.10 ns later than the launching one at the fast corner (standard deviation 11.2 ps against 12.6 ps in release 1.5).
The tree stage's cells therefore answer a skew of the estimate, and the endpoints they serve keep more hold slack
than release 1.5's at sign-off (worst of ``func``, ``bist`` and ``shift``, slow / typical / fast, ns):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.5
     - release 1.6
   * - register to register
     - +0.628 / +0.329 / +0.178 (163 endpoints)
     - +0.632 / +0.373 / +0.226 (610 endpoints)
   * - macro pins
     - +0.320 / +0.186 / +0.105
     - +0.363 / +0.207 / +0.109
   * - scan pins
     - +0.746 / +0.434 / +0.130
     - +0.725 / +0.432 / +0.123

The first ECO round, which reads sign-off's extraction, added 284 more cells than release 1.5's. Of its 421,
366 are in the scan class, 230 of them on ``SCD`` pins of the bank pipelines' registers after a collar or readout
register. Its log gives the start::

    [INFO RSZ-0046] Found 426 endpoints with hold violations.
            0 |  0 |  0 |  0 | +0.0% | -0.129 | -0.601 | sample_trig$_DFF_PN0_/D

The collar and readout registers are clocked through ``clkbuf_0_clk``, and in the tree stage's estimate a path
between the two trees lost about 0.03 ns of reconvergence credit at the fast corner. That round was not traced
further.

Fix
---

The growth is avoidable at its cause. The change to flow/rast_channel/backend.mk, tried in a work folder on a copy
of the release 1.6 closing build::

    -# -repair_clock_nets is left out: it put a buf_16 on the clk port's 1.49 mm net ahead of the
    -# root buffer, one more level on every sink (release 1.4 signed off with 1.46 mm there).
    -export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    +# -repair_clock_nets puts a buf_16 on the clk port's 1.49 mm net, which both tree roots then
    +# share. Left out in release 1.6, the tree stage's placement estimate of that net put
    +# clkbuf_0_clk (macros and clock gates) 0.28 ns behind the register tree at the fast corner,
    +# and its hold repair added about 440 delay cells for a skew that extraction does not show.
    +export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
       -distance_between_buffers $(CTS_BUF_DISTANCE)

``make -o rast_channel-place rast_channel-cts FLOW_CORES=4`` rebuilt the tree stage (133 s), and ORFS's
``do-5_1_grt`` ran global route on 2 threads, beside the unchanged flow's global route on the same thread count:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 flow
     - with the port repeater
   * - tree builder's buffers, register tree depth
     - as built
     - the same, and one repeater (``RSZ-0048``)
   * - ungated registers' mean arrival, tree stage (slow)
     - 2.176 ns
     - 2.090 ns
   * - hold cells after the tree stage
     - 2,143 (5.98%)
     - 1,703 (4.81%)
   * - tree stage setup after repair
     - -0.071 ns, 38 endpoints, ``RSZ-0062``
     - +0.020 ns
   * - hold cells after global route
     - 2,195 (6.12%)
     - 1,783 (5.03%)
   * - ``worst slack max`` / ``min`` at global route
     - -0.01 / 0.10
     - 0.02 / 0.09
   * - ``Clock clk slack`` at global route
     - -0.006
     - 0.015

Release 1.5 had 1,782 hold cells (4.99%) after its global route. The repeater costs one ``sg13g2_buf_16``, and
the balance keeps the same 29 ``delaybuf`` clock buffers, yet the estimated mean arrival of the ungated registers
is 0.086 ns earlier. Hold at global route ends 0.01 ns under the 0.1 ns margin after the post-route delay-cell
moves, as a positive slack.

The record of the 9.0 ns changes gives 1,206 hold buffers at 250 um against 1,705 at 200 um. That figure is the
``RSZ-0032`` line of a run with ``-repair_clock_nets``, and the line counts only the repair's last pass. The same
run's database holds 1,703 hold cells, and at global route the line says 22 where the database gained 80. Counts
of hold cells should be read from the database.

In the closing build
--------------------

The release 1.7 closing build (runs/r40_closing_build.rst) ran the fix through routing, both ECO rounds and
sign-off. Hold cells counted in each step's database with the same script:

.. list-table::
   :header-rows: 1

   * - step
     - release 1.5
     - release 1.6
     - release 1.7
   * - tree stage
     - 1,705
     - 2,143
     - 1,703
   * - global route
     - +77
     - +52
     - +80
   * - first ECO round
     - +137
     - +421
     - +177
   * - second ECO round
     - +3
     - +1
     - 0
   * - final share of cell area
     - 5.36%
     - 7.21%
     - 5.50%

The first ECO round added 40 cells more than release 1.5's, which was not traced. The partition's clock network
drew 11.106 mW against 11.65 mW, its clock latency was 1.866 ns (1.925 ns in release 1.6) and its skew 0.174 ns,
and flat hold held at every corner (+0.328 / +0.191 / +0.095 ns).

Not checked
-----------

* Before the closing build, detailed routing, the ECO rounds, sign-off, the clock power and the top on the
  changed tree were not run (see above for the closing build).
* Why the tree stage's placement estimate of the port net is about three times the extracted delay.
* The class rule follows buffers back to a port only, so a port path through a logic gate is classed by its
  endpoint (16 cells in release 1.6 and none in release 1.5 start at a logic gate). Cells whose endpoints fall in
  several classes (311 in release 1.6, 158 in release 1.5) are classed by the order of the classes.

Rerun
-----

``scripts/hold_cells_by_class.sh [database]`` writes the table, one line per cell with its source and endpoints,
and its log to build/hold_cells_by_class. It exits non-zero on a missing database or Liberty file and on any
hold cell without a class. ``make checks`` runs it on the partition's hand-off database (check
``hold_cells_by_class``), and ``make checks-bad-input`` runs it on tests/cases/hold_cells_by_class_unclassed, a
netlist whose delay cell drives only an open inverter, where it must fail with ``unclassed hold2``.
