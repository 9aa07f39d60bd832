Slack of the ``ro_ready`` path in sign-off and in the flat check
================================================================

The top's worst setup path in the closing build of release 1.0 (commit 2383d61, runs/r12_closing.rst) runs
from the input port ``ro_ready`` to the register ``u_readout_engine/ro_data[61]``. At the slow corner
(1.08 V, 125 C) in ``func`` the top's sign-off run reads it at +0.192 ns and the flat timing check of
``make checks`` at +0.078 ns. Both runs were repeated on the closing build with their own scripts, inputs and
constraints, and the path was written out in full from each with slew, capacitance, input pins and fanout
and with the clock paths expanded. The repeats gave the committed slacks to the last digit, and the two paths
were compared line by line.

Cause
-----

The two runs time the same cells and wires. They read the same netlist and the same extraction of both
levels, so every wire capacitance on the path agrees exactly (13.9838 fF on ``u_readout_engine/net2106``,
for example) and every wire delay within 1 ps, the rest following from the slews. The input delay (5.5 ns),
the ``sg13g2_buf_4`` driver, the clock uncertainty (0.3 ns), the 5% derates on cells and nets and the
propagated clock with no source latency are the same in both, and neither takes any reconvergence credit on
this path.

The difference is the standard-cell Liberty file. The sign-off run reads the flow platform's copy
(/opt/orfs/flow/platforms/ihp-sg13g2/lib, revision 0.1.3), and the flat check reads the kit's copy under
``$PDK_ROOT/ihp-sg13g2/libs.ref`` (revision 0.1.4). Revision 0.1.4 gives every input pin a
``rise_capacitance_range`` and a ``fall_capacitance_range`` of roughly 7 to 12% either side of the nominal
value, where revision 0.1.3 sets both bounds to the nominal value. OpenSTA uses the upper bound for late
timing and the lower bound for early timing. In the flat check the data path and the launch clock therefore
see heavier loads and the capture clock sees lighter ones. The path from the port to the register takes
68 ps longer, and the capture edge comes 36 ps earlier.

The reference register of the input budget is a smaller term, and with one library it favours the flat
check. Each run places the budget at the register nearest the mean clock arrival of the sinks that it can
see. The flat check sees all 20,897 sinks and picks a register of ``u_channel3``. The sign-off run times the
partitions by their Liberty views, so only the top's 1,969 registers count, and it picks one in
``u_readout_engine``. With the same library on both sides the flat check's reference comes 23 ps (kit copy)
or 25 ps (platform copy) before the sign-off run's. The 3.687 ns of doc/integration.rst for the top's own
registers is a kit-copy figure, and in the sign-off run's own timing the mean over those registers is
3.655 ns. As the two runs were made, their reference registers are therefore only 9 ps apart.

Two trials confirm the cause. With the libraries exchanged, each run gives the other's data path and
capture clock to 0.1 ps. With the capacitance ranges deleted from the kit's copy, the sign-off run gives
+0.1920 ns again, so the few delay tables that also changed between the two revisions make no difference
on this path.

Report lines
------------

The sign-off run's func slow setup report, whose cell lines include the wire before the cell::

     1   18.7120    0.0541    0.0265    0.0265 ^ clk (in)
                    0.0387    0.0018    3.6550 ^ u_readout_engine/gen_fifo[0].storage[2][0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                              5.5000    9.1550 v input external delay
     8   36.4250    0.2389    0.3414   12.1413 ^ u_readout_engine/fanout2111/X (sg13g2_buf_1)
                                       12.4924   data arrival time
     1   18.7120    0.0541    0.0239   10.0239 ^ clk (in)
                    0.0400    0.0012   13.3284 ^ u_readout_engine/ro_data[61]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                             -0.3439   12.6844   library setup time
                                        0.1920   slack (MET)

The flat check's func slow setup report (capacitance in pF). The ``clk`` port carries 0.020 pF on the
launch side and 0.017 pF on the capture side, where the sign-off run has 18.7 fF on both::

     1    0.020    0.055    0.028    0.028 ^ clk (in)
                   0.038    0.003    3.664 ^ u_channel3/u_readout/slot_data[2][115]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                            5.500    9.164 v input external delay
     8    0.039    0.254    0.354   12.211 ^ u_readout_engine/fanout2111/X (sg13g2_buf_1)
                                    12.570   data arrival time
     1    0.017    0.052    0.022   10.022 ^ clk (in)
                   0.039    0.001   13.292 ^ u_readout_engine/ro_data[61]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                           -0.344   12.647   library setup time
                                     0.078   slack (MET)

The net driven by ``fanout2111`` in the repeats (``report_net``, fF), sign-off run first::

    Net u_readout_engine/net2106
     Pin capacitance: 21.4316-22.4412
     Wire capacitance: 13.9838
     Total capacitance: 35.4155-36.4250

    Net u_readout_engine/net2106
     Pin capacitance: 19.1532-24.9439
     Wire capacitance: 13.9838
     Total capacitance: 33.1370-38.9277

The input pin of ``sg13g2_buf_1`` in the two Liberty files, revision 0.1.3 first::

    rise_capacitance_range (0.00214982, 0.00214982);
    fall_capacitance_range (0.00208074, 0.00208074);

    rise_capacitance_range (0.00196024, 0.00228989);
    fall_capacitance_range (0.00191501, 0.00223262);

Path terms
----------

Times are in ns, from the repeats, and each agrees with the committed report of its run. Clock arrivals are
from the ``clk`` port with the 5% derates, late for the reference register and early for the capture
register.

.. list-table:: ``ro_ready`` to ``u_readout_engine/ro_data[61]``, ``func``, slow corner
   :header-rows: 1

   * - Term
     - Sign-off run
     - Flat check
     - Flat minus sign-off
   * - reference register of the input delay
     - ``u_readout_engine/gen_fifo[0].storage[2][0]``
     - ``u_channel3/u_readout/slot_data[2][115]``
     -
   * - clock arrival at the reference register
     - 3.6550
     - 3.6644
     - +0.0094
   * - input delay
     - 5.5000
     - 5.5000
     - 0
   * - port delay and slew (``sg13g2_buf_4`` driver)
     - 0.1567 and 0.1804
     - 0.1572 and 0.1811
     - included below
   * - port to ``D``, wires and cells
     - 3.3374
     - 3.4053
     - +0.0679
   * - clock arrival at the capture register
     - 3.3284
     - 3.2920
     - -0.0364
   * - clock uncertainty
     - 0.3000
     - 0.3000
     - 0
   * - reconvergence pessimism credit
     - 0
     - 0
     - 0
   * - library setup time
     - 0.3439
     - 0.3445
     - +0.0006
   * - slack
     - +0.1920
     - +0.0777
     - -0.1143

The library and the reference were then exchanged one at a time in the repeats.

.. list-table:: Repeats with the standard-cell library exchanged (ns)
   :header-rows: 1

   * - Session
     - Library
     - Reference arrival
     - Port to ``D``
     - Capture clock
     - ``ro_ready`` slack
     - Worst output slack
   * - sign-off run
     - platform, 0.1.3
     - 3.6550
     - 3.3374
     - 3.3284
     - +0.1920
     - +2.1591
   * - sign-off run
     - kit, 0.1.4
     - 3.6870
     - 3.4053
     - 3.2920
     - +0.0552
     - +2.1517
   * - sign-off run
     - kit, 0.1.4, ranges deleted
     - 3.6550
     - 3.3374
     - 3.3284
     - +0.1920
     - +2.1591
   * - flat check
     - kit, 0.1.4
     - 3.6644
     - 3.4053
     - 3.2920
     - +0.0777
     - +2.1292
   * - flat check
     - platform, 0.1.3
     - 3.6299
     - 3.3374
     - 3.3284
     - +0.2171
     - +2.1340

The library accounts for -0.137 ns of the difference (first two rows) and the reference register for
+0.023 ns (second and fourth rows). With the platform's copy the flat check's clock tree report gives a mean
insertion delay of 3.630 ns over all sinks and 3.655 ns over the top's own, against the 3.667 and 3.687 ns
of doc/integration.rst.

Slack left by the command and readout budgets
---------------------------------------------

The budgets of doc/integration.rst count from the mean late clock arrival over every sink of both levels,
3.667 ns at the slow corner. The flat check applies that reference, because it sees every sink and its
reference register arrives at 3.664 ns. The sign-off run of the top cannot apply it, because the sinks of
the four partitions are hidden in their Liberty views.

.. list-table:: Worst ``cmd_*`` and ``ro_*`` paths against the 5.5 ns budgets, flat check, slow corner, ``func`` and ``bist``
   :header-rows: 1

   * - Direction
     - Path
     - Slack
   * - input
     - ``ro_ready`` to ``u_readout_engine/ro_data[61]``
     - +0.078 ns
   * - output
     - ``u_readout_engine/ro_data[11]`` to ``ro_data[11]``
     - +2.129 ns

Counted from exactly 3.667 ns, both paths would move by 3 ps (+0.075 and +2.132 ns). These figures rest on the
kit's library, as do the insertion delays in doc/integration.rst. With the platform's copy the same check
reads +0.217 and +2.134 ns. Which copy sign-off should read was not decided here.

Commands
--------

Every session was run on the closing build, with the sign-off exports of both levels that ``make checks``
reads, from a scratch script that is not part of the repository. For the sign-off side it ran the sign-off
run's own saved timing script for ``func`` at the slow corner (openroad, one thread) with the standard-cell
library as given and the port path reports added before its last line. For the flat side it ran
scripts/flat_timing.tcl under sta with four threads and the inputs that ``make checks`` gives it, followed by
the same reports, once with each library (``PDK_ROOT`` pointed at a folder of links). The ``bist`` figures
come from the flat check alone. The two Liberty files were compared with ``diff`` and a short script over
their cell and pin groups.

Not run: the typical and fast corners, ``shift``, the hold side of these paths, the partition's own sign-off
run, and the project's checks as a whole. Neither library nor the flat check was changed. The kit's revision
also changes the delay tables of about ten cells, and their effect on other paths was not measured.
