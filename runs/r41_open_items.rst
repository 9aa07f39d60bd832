Release 1.7: clock networks against release 1.5, the first ECO round's hold cells, unit power rows, ``bist`` on partition arcs
==============================================================================================================================

These runs read the release 1.7 closing build at 38ac571 (runs/r40_closing_build.rst) and the release 1.5 closing
build at 39103d5 (runs/r32_closing_build.rst), both kept in their build folders, at one thread a session and never
more than 13 threads beside the top's extra-rules run. Nothing here changes the release 1.7 layout, its sign-off or
its figures. The scripts below ran in a work folder outside the repository, except the boundary reading, which is
``make boundary-paths``.

The top's clock network against release 1.5
--------------------------------------------

The top's clock network drew 5.700 mW at 10 ns in release 1.5, 6.333 mW at 9.0 ns for the same energy per cycle,
and 6.680 mW in release 1.7 (budget 7.21 mW). From the clock tree table that ``make power-breakdown`` writes for
each closing build (``build/power/aflao_rast/clock_tree.tsv``, typical corner, workload), release 1.5 scaled by
10 / 9 (mW, cells in parentheses):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.5 at 9.0 ns
     - release 1.6
     - release 1.7
   * - trunk and branches to the partitions (tree levels 1 to 13)
     - 0.438 (17)
     - 0.512 (17)
     - 0.441 (17)
   * - spine: inner buffers and delay stages
     - 3.100 (136)
     - 3.500 (145)
     - 3.196 (135)
   * - spine: leaf buffers (``sg13g2_buf_4``)
     - 2.739 (254)
     - 2.859 (275)
     - 2.754 (248)
   * - the tree builder's dummy loads (``clkload*``)
     - 0.056 (29)
     - 0.554 (106)
     - 0.288 (19)
   * - total
     - 6.333
     - 7.425
     - 6.680

Of the 0.347 mW, the dummy loads take 0.232 mW and the inner buffers 0.096 mW. Release 1.7's dummy loads are 18
``sg13g2_buf_16`` (0.016 mW each, no load on the output) and one ``sg13g2_inv_4``; release 1.5's were two
``sg13g2_buf_16``, one ``sg13g2_buf_8`` and 26 inverters of size 1 to 4. Each of the 18 hangs on a level-26
``sg13g2_buf_16`` whose other loads are all leaf buffers. The builder gives every stage ``sg13g2_buf_16`` and sizes
a dummy load to stand for a missing sibling of that size. After the tree, ``size_clock_leaves``
(flow/common/clock_fanout.tcl) gives the leaves ``sg13g2_buf_4`` and skips the dummy loads, so each of them still
loads its net as a ``sg13g2_buf_16`` beside ``sg13g2_buf_4`` siblings and draws a ``sg13g2_buf_16``'s internal
power. Why the builder filled 18 branches at level 26 in release 1.7 and two in release 1.5 was not traced; its
branches follow the sink clusters, which the corridor leaves of release 1.7 changed.

The partition carries the same pattern: 333 dummy loads (1.088 mW of its 11.106 mW), 56 of them ``sg13g2_buf_16``,
and 36 on nets of ``sg13g2_buf_4`` leaves alone.

The change was judged on the routed databases of the closing build, without a new layout: a session per level and
corner read sign-off's layout export, its extraction, the level's ``func`` constraints and the workload activity
of sign-off's run, summed the power of the clock tree's cells (cells that drive a clock net, and the dummy loads),
then gave each ``sg13g2_buf_16`` dummy load whose net has only ``sg13g2_buf_4`` loads the master
``sg13g2_buf_4`` (``replace_cell``) and read again. As built, the sums equal sign-off's ``clock_power_mw`` (6.680
and 11.106 mW), so the reading counts the same cells with the same activity.

.. list-table:: Clock network (mW) and register clock arrivals, as built and with the dummy loads as leaves
   :header-rows: 1

   * - level, corner
     - dummy loads changed
     - as built
     - changed
     - registers that move, and by how much
     - earliest and latest arrival
   * - ``aflao_rast``, typical
     - 18
     - 6.680
     - 6.421
     - 438 of 1,969, 4.2 to 6.4 ps earlier
     - unchanged, 2.019 and 2.377 ns
   * - ``aflao_rast``, slow
     - 18
     - 5.360
     - 5.158
     - 438, 6.7 to 8.5 ps earlier
     - unchanged, 3.159 and 3.693 ns
   * - ``aflao_rast``, fast
     - 18
     - 8.270
     - 7.941
     - 438, 2.5 to 4.9 ps earlier
     - unchanged, 1.407 and 1.666 ns
   * - ``rast_channel``, typical
     - 36
     - 11.106
     - 10.707
     - 1,194 of 4,731, 4.3 to 5.8 ps earlier
     - unchanged, 1.058 and 1.373 ns
   * - ``rast_channel``, slow
     - 36
     - 8.884
     - 8.573
     - 1,194, 6.7 to 8.2 ps earlier
     - unchanged, 1.663 and 2.147 ns
   * - ``rast_channel``, fast
     - 36
     - 13.807
     - 13.298
     - 1,194, 2.6 to 4.2 ps earlier
     - unchanged, 0.717 and 0.954 ns

The earliest and latest arrivals are the smallest early and the largest late arrival over the level's registers,
with the constraints' derates; neither changes. The registers that move arrive a few
picoseconds earlier, which costs hold on paths into them from registers that do not move by as much (at most
4.9 ps at the fast corner) and gives setup the same. At the typical corner the change would take 0.26 mW from the
top and 0.40 mW from each partition, 1.86 mW from the design, and leave the top's clock network at 6.42 mW, 0.09
mW above release 1.5's figure scaled, the rest of the inner buffers' 0.096 mW, which was not traced.

It is not made in release 1.7. ``sg13g2_buf_4`` is a smaller cell with its pins elsewhere, so the change needs a
round of placement legalisation and routing on both levels, their sign-off and the extra DRC rules again. The
change for the next layout: in ``size_clock_leaves``, a dummy load whose net drives only cells that take the leaf
master takes it too. The session script, run as ``LEVEL=aflao_rast CORNER=typ openroad -threads 1 -exit
dummy_loads.tcl`` in the work folder (the clone of 38ac571 whose build/ is the closing build)::

    set corner $::env(CORNER)
    array set lib_corner {typ typ_1p20V_25C slow slow_1p08V_125C fast fast_1p32V_m40C}
    array set sram_corner {typ typ_1p20V_25C slow slow_1p08V_125C fast fast_1p32V_m55C}
    set level $::env(LEVEL)
    set clone /work/r36
    set signoff $clone/build/signoff/$level
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$lib_corner($corner).lib
    if {$level eq "aflao_rast"} {
      read_liberty $clone/build/rast_channel/results/ihp-sg13g2/rast_channel/eco2/rast_channel_$corner.lib
    } else {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram_corner($corner).lib
    }
    read_db $signoff/layout/final.odb
    set spef $signoff/parasitics/$lib_corner($corner).spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    source $clone/constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    namespace eval ::so {}
    source $signoff/activity/activity.tcl
    # clock_power: sum of sta::instance_power over the cells that drive a CLOCK net and the clkload* cells
    # report: clock_power, and arrival_min_rise / arrival_max_rise of every [all_registers -clock_pins]
    report "as built"
    # each clkload* of master sg13g2_buf_16 whose net's other loads are all sg13g2_buf_4:
    #   replace_cell [get_cells NAME] [get_lib_cells */sg13g2_buf_4]
    report "dummy loads as leaves"

The first ECO round's hold cells against release 1.5
----------------------------------------------------

The partition's first ECO round added 177 hold cells in release 1.7 against 137 in release 1.5
(runs/r37_hold_cells.rst). Its log gives the endpoints under the hold margin (``HOLD_SLACK_MARGIN`` 0.1 ns) at its
start::

    release 1.5  [INFO RSZ-0046] Found 139 endpoints with hold violations.   ... | 0.034 | 0.000 | config_wdata[22]$_DFF_P_/D
    release 1.7  [INFO RSZ-0046] Found 181 endpoints with hold violations.   ... | 0.026 | 0.000 | g_bank[3].u_sram/u_macro/B_BIST_REN

scripts/hold_cells_by_class.sh, run on release 1.7's tree stage, first routed database and first ECO round (the
release 1.5 and 1.6 counts are those of runs/r37_hold_cells.rst), classes the round's new cells as scan 147, macro
17 and other inputs 13, against 112, 13 and 12 in release 1.5. The round reads the same netlist, placement and
scan chains in both releases: both routed databases have 4,778 ``SCD`` connections, 1,161 of them between units,
with the same count for every pair of units (an odb session that follows each ``SCD`` pin back through buffers
and delay cells to its register).

A session a release read the routed database before the round (``base/6_final.odb``) with sign-off's slow and
fast extraction and the flow constraints of its own commit, as the round does, and listed every hold path under
0.1 ns at the fast corner (``report_checks -path_delay min -corner fast -slack_max 0.1``, and again up to 0.5 ns
with four digits). It found 137 endpoints in release 1.5 and 183 in release 1.7 (the round's count covers both
corners). 100 are in both lists, 83 only in release 1.7, and 37 only in release 1.5. The 83 are almost all scan
hops, which sat just above the margin in release 1.5 (fast corner, means of each group, ns):

.. list-table::
   :header-rows: 1

   * - launch unit to capture unit
     - endpoints
     - slack 1.5 / 1.7
     - launch clock 1.5 / 1.7
     - capture clock 1.5 / 1.7
     - capture minus launch 1.5 / 1.7
   * - ``u_config`` to ``u_window``
     - 13
     - 0.102 / 0.076
     - 0.802 / 0.761
     - 0.911 / 0.882
     - 0.109 / 0.121
   * - ``g_bank[3]`` to ``g_bank[3]``
     - 11
     - 0.104 / 0.081
     - 0.793 / 0.753
     - 0.908 / 0.893
     - 0.115 / 0.140
   * - ``u_readout`` to ``g_bank[1]``
     - 10
     - 0.109 / 0.090
     - 0.790 / 0.734
     - 0.885 / 0.848
     - 0.095 / 0.114
   * - ``g_bank[1]`` to ``g_bank[1]``
     - 8
     - 0.103 / 0.063
     - 0.803 / 0.758
     - 0.908 / 0.897
     - 0.105 / 0.139
   * - ``u_interpolator`` to ``u_window``
     - 6
     - 0.102 / 0.085
     - 0.811 / 0.760
     - 0.904 / 0.868
     - 0.093 / 0.108
   * - ``u_decimator`` to ``u_arbiter``
     - 5
     - 0.110 / 0.095
     - 0.809 / 0.758
     - 0.901 / 0.860
     - 0.092 / 0.102
   * - other groups (1 to 4 endpoints each), of which 6 from input ports
     - 30
     - 
     - 
     - 
     - 

Of the 83, 74 are launched by a register behind a clock gate and captured by one on a free branch (the
readout slots into the bank pipelines, the committed configuration into ``u_window``, the gated datapath into
``u_window`` and ``u_arbiter``, the BIST collars into the macros), 3 have a gate on both sides and 6 start at an
input port (the clock paths in the report name the gate cells). In release 1.7's tree the gated launch registers
of the groups above arrive 40 to 56 ps earlier than in release 1.5's, their capture registers 11 to 41 ps
earlier, so capture minus launch grew by 10 to 34 ps, and hops that had 0.100 to 0.110 ns fell under the margin.
Release 1.5's 37 own endpoints moved the other way. The slack of all hold paths at the fast corner before
the round:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - release 1.5
     - release 1.7
   * - under 0.08
     - 20
     - 52
   * - 0.08 to 0.10
     - 117
     - 131
   * - 0.10 to 0.12
     - 215
     - 185
   * - 0.12 to 0.15
     - 481
     - 375

So about 200 scan hops sit within 20 ps above the margin in either release, and the round's cell count follows
the tree's skew between branches by tens of cells. The two trees are built on the same placement with the
same tree arguments and scripts except ``CTS_BUF_DISTANCE`` (200 um in release 1.5, 250 um since release 1.6,
runs/r34_grade_rebuild.rst), and the gated branches are balanced to within ``CLOCK_BALANCE_TOLERANCE`` (0.05 ns)
in both; the 10 to 34 ps shifts fall inside that tolerance. The 40 cells
(about 650 um2, 0.1% of the partition's cell area) are therefore not avoidable without a tighter balance, which
adds clock delay stages and clock power; that was not tried. Hold buffers stay at 5.50% of the partition's cell
area.

Unit power rows against their budgets
-------------------------------------

From ``make power-breakdown`` on the closing build (build/power/rast_channel.rst and aflao_rast.rst):

* The partition's own-level cells hold 0.389 mW of registers (``sample_data`` 0.201, ``config_wdata`` 0.116,
  ``wake_count`` 0.024, the other pin input registers 0.046, the BIST input registers 0.002 mW). The
  specification's budget had no row for them, so they sat in its 0.56 mW margin. Release 1.5 drew 0.350 mW there
  at 10 ns, 0.39 mW scaled by 46.6 / 42.0 as the other rows; the specification now gives them that row and
  leaves a margin of 0.17 mW, with the 46.6 mW total and every other row unchanged. Release 1.7 draws 0.389 mW
  against 0.39.
* The top's row of ``mbist_controller``, ``test_control``, repeaters and port buffers (2.55 mW): 0.310 + 0.015 +
  1.986 mW (the spine's cells outside any unit and the clock tree: repeaters, port buffers, spare cells, ties and
  antenna diodes) = 2.311 mW.

``bist`` on partition arcs
--------------------------

``make boundary-paths`` now reads ``bist`` at the slow and fast corners beside ``func`` at the three corners (the
sign-off of ``bist`` has no typical corner), and judges each corner's largest difference, flat minus sign-off,
against the margin on partition arcs of the integration notes (0.40 / 0.25 / 0.15 ns on setup, 0.30 / 0.20 / 0.15
ns on hold). A row that the judgement cannot read, or no row, fails it. ``make signoff`` runs it after the
boundary comparison. Run from the working checkout on the closing build's folders
(``BOUNDARY_PATHS_BUILD=<build> make boundary-paths``), every session reproduced the comparison's and the flat
check's slacks, and every judgement passed:

.. list-table:: Largest difference, flat minus sign-off (ns), and margin
   :header-rows: 1

   * - reading
     - ``func`` slow / typical / fast
     - ``bist`` slow / fast
     - margin
   * - hold into the partitions
     - -0.257 / -0.152 / -0.090
     - -0.257 (``mbist_a_addr``) / -0.090 (``cfg_we``)
     - 0.30 / 0.20 / 0.15
   * - setup into the partitions
     - -0.389 / -0.227 / -0.139
     - -0.389 (``rd_credit``) / -0.139 (``rd_credit``)
     - 0.40 / 0.25 / 0.15
   * - setup out of the partitions
     - -0.049 / -0.041 / -0.036
     - -0.049 (``rd_valid``) / -0.036 (``rd_valid``)
     - 0.40 / 0.25 / 0.15

``bist`` gives the same worst groups as ``func``. ``rst_n`` reads 3.58 / 1.36 ns better in the flat check than in
sign-off on setup into the partitions, where the view's recovery arc is pessimistic (integration notes). The new
bad input tests/cases/boundary_paths_margin (a margin of 0.05 ns) fails as required::

    boundary_paths margin mode=func corner=slow check=hold direction=into largest=-0.2574 group=mbist_a_addr margin=0.05 result=FAIL reason=over_margin

A copy of a split table with one difference replaced by ``n/a`` gave ``result=FAIL reason=unparsed_row_3``, and a
table with its header alone ``result=FAIL reason=no_rows`` (the judgement's awk program run by hand on the
files).

Not checked
-----------

* The dummy-load change was read on the routed databases only; no layout, ECO round or sign-off ran with it.
* Why the builder placed 18 dummy loads at level 26 in release 1.7; the top's inner buffers' 0.096 mW.
* A tighter gate balance tolerance against the first ECO round's cell count.
* The hold paths were read at the fast corner only; the round also repairs the slow corner.
* ``bist`` at the typical corner, which sign-off does not run.
