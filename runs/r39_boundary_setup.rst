Release 1.7: congestion report name, setup on partition arcs, the views' hold arcs
==================================================================================

These runs read the release 1.6 closing build at 9b55547 (runs/r35_closing_build.rst) and were made from a
clone of dbc4728 with its own build folder, at most four threads at a time. The flat check was run again at
dbc4728 on the closing build's sign-off exports (``func`` at the three corners) for the boundary path
script's known slacks. Its boundary lines are the same as those of the flat check at 942986f, which the
closing build's record quotes, and differ from the closing build's own, which still name the reset's recovery
path on setup into the partitions.

Congestion report in the checkout's root
----------------------------------------

The 300-byte file is written by the top's ECO rounds (run again here for the first), at the line ``global_route
-start_incremental`` of flow/common/eco.tcl. OpenROAD's global router keeps the name given by the last
``-congestion_report_file`` as a pointer into the Tcl string of that argument
(``GlobalRouter::congestion_file_name_``, a ``const char*``), and passes it to FastRoute only when the router is
set up again. At the top, ``ECO_FRESH_GLOBAL_ROUTE=1`` first runs ``global_route -congestion_report_file
$::env(REPORTS_DIR)/congestion_eco_start.rpt``, whose string is freed when that command returns. On the routed
database ``-start_incremental`` sets the router up again, since the design has detailed routes, and copies the
freed bytes as the report name. ``-end_incremental`` then writes its report under that name, relative to the
working directory, which is the checkout's root where flow/stage.sh runs the flow's make. The name that
``-end_incremental`` gives itself (congestion_eco.rpt) never reaches FastRoute. The partition does not set
``ECO_FRESH_GLOBAL_ROUTE``, so its pointer is still null and nothing is written. ORFS's own report name
(``$::global_route_congestion_report``) is held by a global variable and stays valid.

The same behaviour explains the closing build's report folders. The top's base variant holds congestion.rpt
(300 bytes, the same overflow) but none of congestion_post_repair_design.rpt, congestion_post_repair_timing.rpt,
congestion_post_recover_power.rpt, congestion_delay_cells.rpt and congestion_delay_cells_repair.rpt, although
5_1_grt.log shows their commands. Each later incremental route wrote into congestion.rpt instead. The eco and
eco2 variants hold congestion_eco_start.rpt and no congestion_eco.rpt.

The top's first ECO round (the 6_0_eco step alone, the flow's make target ``run`` with the arguments that
flow/flow.mk gives the round, ``NUM_CORES=2``) was run on a copy of the closing build's eco/6_0_routed.odb, its
sign-off extraction and the partition's eco2 views, under ``strace -f -e trace=openat``. Before the fix::

    openat(AT_FDCWD, ".../reports/ihp-sg13g2/aflao_rast/eco/congestion_eco_start.rpt", O_WRONLY|O_CREAT|O_TRUNC, 0666) = 4
    openat(AT_FDCWD, "\1", O_WRONLY|O_CREAT|O_TRUNC, 0666) = 4

    $ ls -A | head -1 | od -c
    0000000 001  \n
    -rw-r--r-- 1 root root 300 Dec 25 03:12 \001

The file holds one vertical overflow of 1 at (2383.2, 1699.2) on ``smp_data[100]`` to ``smp_data[127]`` and
``clk_branch_u_channel3_net``, byte for byte the round's congestion_eco_start.rpt. The round's log matched the
closing build's (``eco: 88 nets rerouted``, ``Inserted 18 diodes``, ``worst slack max -0.27``), and its
6_1_fill.odb is byte-identical to the closing build's. A session with only the three ``global_route`` lines
wrote the same 300 bytes into a file named ``global_route -start_incremental``, so the name is whatever the
freed memory holds next.

The fix names the report on the call that sets the router up:

.. code-block:: diff

    -global_route -start_incremental
    +global_route -start_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

Run again with the fix, the round opened congestion_eco.rpt (300 bytes, the same content) and no other new
file, the checkout's root listing was unchanged, and the log, 6_1_fill.sdc and 6_1_fill.odb were identical to
the run before the fix. By the router's source the antenna repair after detailed routing also sets the router
up again from a freed name, but it wrote no report in either run. Since flow/common/eco.tcl is an input of
every ECO stage, the next build runs both rounds of both levels again, and the partition's rounds can then
write a congestion_eco.rpt too.

Setup on the partition arcs, path by path
-----------------------------------------

scripts/boundary_paths.sh takes ``BOUNDARY_PATHS_CHECK=setup`` (hold stays the default) and
``BOUNDARY_PATHS_DIRECTION=out_of`` (into stays the default). Setup reads the worst max path of each pin
group, writes to build/boundary_paths_setup, and turns the signs of parts a, b, c and the CRPR part, since a
later arrival takes setup slack and a later capture clock gives it. Out of the partitions the groups are the
partition outputs, the pin is the one where the path leaves the partition, and the difference is not split.
Every path that is read must now rebuild its own arrival, required time and slack from the points and lines
taken from it, or the session stops with ``reason=unread_path``, so that a line of another kind cannot end up
in part d. Output paths to ports carry ``output external delay``, which is now read as the check.

Run with the extended script, hold in ``func`` at the three corners gave split tables identical to those of
the run that the closing build's record quotes. Setup in ``func`` at the three corners, both directions, each session
reproducing the comparison's slacks::

    known slacks side=signoff corner=slow: same as .../boundary/func.slow_1p08V_125C.txt
    known slacks side=flat corner=slow: same as .../checks/flat_timing/func.slow/boundary.txt

Setup into the partitions, flat minus sign-off (ns), with the parts at the slow corner (a the derate on the
partition's clock tree, b on its data path, c the top's side, d the rest). Every sign-off pin is the worst of
its group at the slow corner.

.. list-table::
   :header-rows: 1

   * - group
     - sign-off pin
     - slow
     - typical
     - fast
     - a
     - b
     - c
     - d
   * - ``rd_credit``
     - ``u_channel2/rd_credit``
     - -0.374
     - -0.218
     - -0.131
     - -0.081
     - -0.098
     - +0.011
     - -0.207
   * - ``rd_req``
     - ``u_channel3/rd_req``
     - -0.351
     - -0.180
     - -0.093
     - -0.079
     - -0.108
     - +0.091
     - -0.005
   * - ``smp_data``
     - ``u_channel0/smp_data[30]``
     - -0.305
     - -0.167
     - -0.106
     - -0.080
     - -0.118
     - +0.053
     - -0.148
   * - ``smp_trig``
     - ``u_channel2/smp_trig``
     - -0.301
     - -0.176
     - -0.107
     - -0.081
     - -0.093
     - +0.013
     - -0.139
   * - ``smp_trig_pos``
     - ``u_channel2/smp_trig_pos[0]``
     - -0.293
     - -0.159
     - -0.100
     - -0.083
     - -0.122
     - +0.072
     - -0.160
   * - ``scan_in``
     - ``u_channel3/scan_in[1]``
     - -0.254
     - -0.179
     - -0.128
     - -0.082
     - -0.118
     - -0.011
     - -0.044
   * - ``mbist_b_exp``
     - ``u_channel2/mbist_b_exp``
     - -0.185
     - -0.127
     - -0.093
     - -0.077
     - -0.121
     - +0.057
     - -0.044
   * - ``cfg_addr``
     - ``u_channel3/cfg_addr[2]``
     - -0.181
     - -0.119
     - -0.083
     - -0.083
     - -0.098
     - +0.114
     - -0.108
   * - ``mbist_a_op``
     - ``u_channel2/mbist_a_op[1]``
     - -0.174
     - -0.122
     - -0.090
     - -0.077
     - -0.122
     - +0.154
     - -0.124
   * - the other eight functional groups
     -
     - -0.089 to -0.163
     - -0.072 to -0.117
     - -0.062 to -0.092
     - -0.077 to -0.084
     - -0.094 to -0.124
     - +0.005 to +0.057
     - -0.017 to +0.047
   * - ``rst_n`` (recovery)
     - ``u_channel2/rst_n``
     - +3.506
     - +2.117
     - +1.333
     - -0.080
     - -0.038
     - +0.004
     - +3.620

For ``rd_req`` the flat check's worst path of the group runs through another partition's pin, which adds -0.250
ns to the parts (-0.013, -0.007 and -0.005 ns for ``smp_data``, ``cfg_addr`` and ``mbist_a_op``). ``mbist_mode``,
``scan_en`` and ``test_mode`` have no setup path in ``func``. The views' recovery arc on ``rst_n`` is 1.3 to 3.5
ns pessimistic. Out of the partitions the difference is at most -0.037 / -0.032 / -0.034 ns (``rd_valid``), the
same as the boundary comparison, and ``scan_out`` is pessimistic by 0.017 to 0.038 ns.

The largest setup optimism of the views is -0.374 / -0.218 / -0.131 ns, on ``rd_credit`` into the partitions,
against the 0.20 / 0.15 / 0.10 ns setup margins of release 1.6. Rounded up to 0.05 ns as the hold margins
were, the setup margins become 0.40 / 0.25 / 0.15 ns. The derates alone (a plus b) take 0.17 to 0.21 ns at the
slow corner on every functional group, which the old estimate of 0.19 ns matched, but d adds up to 0.21 ns more
on the readout and acquisition inputs. The top's smallest sign-off setup slacks through the
partition pins are +0.704 ns into them (``scan_in[35]`` to ``u_channel3/scan_in[1]``) and +1.182 ns out of them
at the slow corner, so the larger margins still leave slack. Hold, read the same way, keeps 0.30 / 0.20 ns at
the slow and typical corners. At the fast corner the largest hold difference (-0.096 ns) rounds up to 0.10 ns,
and the table keeps release 1.5's 0.15 ns.

Bad inputs, each failing with exit status 1::

    # the closing build's own folders, hold (435dcec's case) and setup
    known slacks side=flat corner=slow: differ from .../checks/flat_timing/func.slow/boundary.txt
    known slacks side=flat corner=slow: differ from .../checks/flat_timing/func.slow/boundary.txt
    # tests/cases/boundary_paths_data_check, setup only
    boundary_paths side=signoff mode=func corner=slow check=setup direction=into result=FAIL reason=unread_path

The known slacks compare every line of boundary.txt, setup lines included, so the closing build's case covers
the setup mode's comparison. The new case adds a setup data check on ``u_channel2/rd_credit``, whose
``data check setup time`` line the split does not read. It leaves hold paths alone.

The views' own hold arc
-----------------------

``mbist_a_op`` and ``mbist_a_addr`` are the two groups with the most hold optimism (-0.266 and -0.261 ns at the
slow corner). In the hand-off views (the same files as eco2's) their hold and setup arcs against ``clk`` are
scalar, so there is no index and no interpolation. Sign-off uses the written value whatever the slews, and the
``library hold time`` line of its report (``-fields {slew}``) is that value. write_timing_model, run again on
the partition alone in OpenROAD from eco2's 6_final.odb, abstract constraints and sign-off extraction, gives
the hand-off values to the last digit at the slow corner, with and without ``set_timing_derate``. The arc is the hold requirement
of the partition alone without derates, measured from the clk port (no driving cell, ideal edge) and from the
input of the ``sg13g2_buf_4`` driving cell that the constraints put on every data input.

Hold constraint values (ns) and slews (ns) at the slow / typical / fast corners:

.. list-table::
   :header-rows: 1

   * - pin, edge used
     - view (rise, fall)
     - sign-off slew, data and clk pin
     - flat slew, first data cell and first clock buffer
     - flat requirement from those cells
   * - ``u_channel1/mbist_a_op[0]``, rise
     - -0.825, -0.867 / -0.446, -0.473 / -0.260, -0.266
     - 0.302, 0.103 / 0.204, 0.065 / 0.146, 0.042
     - 0.317, 0.228 / 0.223, 0.193 / 0.166, 0.168
     - -0.807 / -0.469 / -0.307
   * - ``u_channel3/mbist_a_addr[7]``, fall
     - -0.668, -0.646 / -0.331, -0.323 / -0.164, -0.156
     - 0.205, 0.105 / 0.119, 0.066 / 0.078, 0.044
     - 0.214, 0.230 / 0.154, 0.195 / 0.094, 0.170
     - -0.622 / -0.333 / -0.194

The flat requirement is the capture clock from the partition's first clock buffer (``clkbuf_0_clk``), plus the
register's hold time, minus the data path from the first cell inside (``hold9545`` and ``hold7845``), without
derates. The view's value minus it is exactly part d of the hold split, and it falls into four parts.

.. list-table:: Part d of the two groups (ns), negative where the view is optimistic
   :header-rows: 1

   * - corner, group
     - clk port net in the view
     - driving cell in the view
     - first clock buffer
     - first data cell
     - d
   * - slow, ``mbist_a_op``
     - +0.080
     - -0.130
     - -0.027
     - +0.060
     - -0.017
   * - slow, ``mbist_a_addr``
     - +0.080
     - -0.113
     - -0.028
     - +0.037
     - -0.024
   * - typical, ``mbist_a_op``
     - +0.074
     - -0.077
     - -0.014
     - +0.040
     - +0.023
   * - typical, ``mbist_a_addr``
     - +0.074
     - -0.064
     - -0.014
     - +0.006
     - +0.010
   * - fast, ``mbist_a_op``
     - +0.068
     - -0.047
     - -0.008
     - +0.033
     - +0.047
   * - fast, ``mbist_a_addr``
     - +0.068
     - -0.039
     - -0.009
     - +0.018
     - +0.038

The ``mbist_a_addr`` row at the typical corner also holds +0.008 ns of the register's hold time. The first two
parts come from the context in which the view is written: it counts the partition's own clk port net from an
ideal edge, and the buf_4 driving cell, where the flat check puts the top's real branch buffer and driver, and
those sit in part c. The other two are the slews, which a scalar arc cannot follow. In the top the first clock
buffer sees 0.23 ns against 0.16 ns in the view's context at the slow corner, and the first data cell
0.32 ns against 0.17 ns. So
part d adds -0.017 and -0.024 ns of the -0.266 and -0.261 ns at the slow corner, and is pessimistic (+0.01 to
+0.05 ns) at the typical and fast corners. The two groups' optimism is the derate (a plus b, about -0.19 and
-0.18 ns) and the top's side (c, -0.056 and -0.060 ns), and c holds the partition's port nets.

Not checked, or left open
-------------------------

* ``make boundary-paths`` runs the reading (hold and setup into the partitions, setup out of them, ``func``,
  three corners) and ``make boundary-paths-bad-input`` runs the data-check case, which must fail with
  ``reason=unread_path``. Neither is part of ``make signoff`` or ``make checks-bad-input``, and the closing
  build's hold case still needs that build's folders, so it is not in tests/cases.
* Setup was read in ``func`` only. ``bist`` has the same constraints on the partition paths but was not run,
  and ``shift`` (40 ns) was not read for setup.
* The cause of the large d on setup into ``rd_credit``, ``smp_*`` and ``cfg_addr`` was not taken apart as it
  was for hold. The driving cell and the clk port net enter the setup arcs with the opposite sign.
* A view written by the standalone sta (3.1.0) from the routed netlist, with the same constraints and
  extraction, differs from the hand-off view by 0.163 ns on ``mbist_a_op[0]`` (-0.988 against -0.825 ns). In
  that session the clk port net showed no delay and no slew at ``clkbuf_0_clk``. OpenROAD from the database
  gives the hand-off values. The flat check and sign-off's sessions were not looked at for the same effect.
* A name given at ``-start_incremental`` reaches the router only where that call sets the router up again,
  which it does on a routed database (the ECO rounds). On the top's 5_1_grt.odb, after a first
  ``global_route`` with a report name, an incremental route with the name given at ``-end_incremental`` only
  and one with names at both calls each wrote into the first route's report, and nothing else was opened. So
  the names that acd41ad adds to the two ``-start_incremental`` calls of flow/common/post_global_route.tcl do
  not take effect in the global route stage, and its incremental reports still go into congestion.rpt. They
  were left in, since the release 1.7 closing build had started from that commit.
  Whether a freed name can reach any other call of the hook scripts was read from the router's source only.
* The eco round was run alone with two threads. The round's later steps (finish, report, GDS), the second round
  and the partition's rounds were not run with the fix.

The margins derived here are in the integration notes (Margin on partition arcs). The setup margins of release
1.6, 0.20 / 0.15 / 0.10 ns, were too small on the readout and acquisition inputs.
