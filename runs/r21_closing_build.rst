Release 1.2 closing build
=========================

``make -j2 signoff FLOW_CORES=8`` ran in a fresh clone of 588d246 with build/ a link to an empty folder, at 8
flow threads and 6 sign-off threads, beside a copy of the locked files, so that ``lock`` was compared. It holds
the partition clock balance of runs/r20_clock_balance.rst and the top constraints that hold the held BIST mode
register at the mode's value. The recipe ran to its end: both sign-off runs, the strict antenna deck on both
hand-off GDS files, the hand-off SDCs, ``make checks``, ``make mode-proofs``, the four-state check, the netlist
bench, ``power-breakdown`` and ``power-corners``. ``signoff run --release`` then ran on both levels in the same
clone, each with its own ``--out``, followed by ``make checks-bad-input``, ``make power-breakdown-bad-input`` and
``make pictures``.

The recipe took 2 h 10 min from start to its last step.

Sign-off
--------

``SIGNOFF PASS rast_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` and
``SIGNOFF PASS aflao_rast: 30 passed; not applicable: frozen, rebuilt, faults, record``. Both power goals hold.

.. list-table:: Sign-off figures, the 78afaef build (runs/r19_closing_build.rst) against this build (588d246)
   :header-rows: 1

   * - figure
     - ``rast_channel`` 78afaef
     - ``rast_channel`` 588d246
     - ``aflao_rast`` 78afaef
     - ``aflao_rast`` 588d246
   * - ``power_mw`` (goal 42.0 and 188.0)
     - 39.615
     - 39.745
     - 176.137
     - 176.808
   * - ``clock_power_mw``
     - 9.748
     - 9.886
     - 5.758
     - 5.906
   * - ``sequential_power_mw``
     - 13.985
     - 13.976
     - 8.847
     - 8.847
   * - ``macro_power_mw``
     - 14.070
     - 14.070
     - 158.460
     - 158.979
   * - setup / hold slack (ns)
     - +0.258 / +0.101
     - +0.211 / +0.100
     - +0.225 / +0.150
     - +0.198 / +0.150
   * - ``clock_latency_ns`` / ``clock_skew_ns`` / ``port_skew_ns``
     - 1.953 / 0.857 / 0.473
     - 1.998 / 0.268 / 0.159
     - 3.628 / 0.059 / 0.036
     - 3.603 / 0.048 / 0.024
   * - cell area (um2)
     - 577,172
     - 576,377
     - 258,022
     - 258,289
   * - timing exceptions
     - 9
     - 9
     - 9
     - 11
   * - ``die_area_um2`` (goal 2,890,000 and 13,180,000)
     - 2,883,125
     - 2,883,125
     - 13,174,300
     - 13,174,300
   * - ``ir_drop_pct`` (at most 1.5)
     - 0.037
     - 0.037
     - 0.082
     - 0.082
   * - mutants, general / control
     - 93.3% / 80%
     - 93.3% / 80%
     - 90% / 90%
     - 90% / 90%
   * - line / branch coverage
     - -
     - 98.5% / 98.0%
     - -
     - 99.0% / 98.8%

The top's two new exceptions are the case analysis on the held BIST mode register in ``func`` and ``bist``.
Mutant survivors: partition 29, 30, 97, 98, 105 and 110; top 0, 9, 18, 106 and 109 (sign-off's mutants check,
which passes on both levels).

The partition's timing views, each written in a session of its own, give a clock tree path at the slow corner of
1.785 / 1.677 ns (rise / fall, minimum) to 2.093 / 2.143 ns (maximum), against 1.519 / 1.456 to 2.355 / 2.207 ns
at 78afaef. The top's spine, balanced to those views at the tree stage, took five delay stages: the offset of its
own registers against the partitions' mean went from -0.647 ns (slow) and -0.293 ns (fast) with none to +0.031
and -0.007 ns. The tree stage's balance of the partition left every gate within +0.077 / -0.065 ns of the
ungated registers' mean (2.209 ns) on the Metal4 estimate, the same lines as the development run of
runs/r20_clock_balance.rst. Hold buffers: 1,829 at the partition's tree stage, 225 and 3 in its ECO rounds;
58, 2 and 17 at the top.

Power by class
--------------

From ``make power-breakdown`` on the sign-off folders of this build (build/power/LEVEL.rst), against the release
1.1 baseline (runs/r16_power_baseline.rst) and the 78afaef build. mW at the typical corner on the workload.

.. list-table:: Power by class
   :header-rows: 1

   * - class
     - ``rast_channel`` 1.1
     - ``rast_channel`` 78afaef
     - ``rast_channel`` 588d246
     - ``aflao_rast`` own 1.1
     - ``aflao_rast`` own 78afaef
     - ``aflao_rast`` own 588d246
   * - clock tree buffers
     - 15.99
     - 9.72
     - 9.86 (1,446 cells)
     - 9.08
     - 5.75
     - 5.91 (431 cells)
   * - clock gates
     - 0.02
     - 0.03
     - 0.03 (15 gates)
     - none
     - none
     - none
   * - register clock pins (estimate)
     - 13.85
     - 11.29
     - 11.29
     - 8.02
     - 7.94
     - 7.94
   * - register data
     - 2.66
     - 2.70
     - 2.69
     - 0.94
     - 0.91
     - 0.91
   * - logic
     - 1.27
     - 1.31
     - 1.31
     - 2.99
     - 3.07
     - 3.07
   * - hold delay cells
     - 0.36
     - 0.50
     - 0.50 (2,147 cells)
     - 0.01
     - 0.004
     - 0.006 (77 cells)
   * - SRAM port A, port B, rest
     - 5.61, 8.14, 0.32
     - 5.61, 8.14, 0.32
     - 5.61, 8.14, 0.32
     - -
     - -
     - -
   * - leakage
     - 0.01
     - 0.01
     - 0.01
     - 0.004
     - 0.004
     - 0.004
   * - partition copies
     - -
     - -
     - -
     - 192.89
     - 158.46
     - 158.98
   * - total
     - 48.222
     - 39.615
     - 39.745
     - 213.927
     - 176.137
     - 176.808

Against release 1.1 the partition is 17.6% lower and the whole design 17.4% lower. The clock balance cost 0.14
mW in the partition's tree (23 leaf buffers for registers on inner levels, and the delay buffers ahead of early
gates) and the top's trunk and spine tree read 0.15 mW more, a change that was not traced; the
partition clock network (9.89 mW) stays inside its budget of 10.5 mW, and the top's trunk and spine (5.91 mW)
inside 6.5 mW (doc/specification.rst, Power). At the corners (``make power-corners``) the partition takes 31.70
mW slow, 39.73 mW typical and 49.91 mW fast on the workload.

Project checks
--------------

``make checks`` (build/checks/summary.txt): 13 of 13 passed.

::

   flat_timing.func.slow  PASS setup_wns=0.249 hold_wns=0.252 boundary_setup=7.166 boundary_hold=1.610 latency_max=3.840 skew=0.396
   flat_timing.bist.slow  PASS (same figures)
   flat_timing.shift.slow PASS setup_wns=13.702 hold_wns=0.252 scan_en_setup=13.702 scan_en_hold=1.716 skew=0.396
   flat_timing.func.typ   PASS setup_wns=1.725 hold_wns=0.143 boundary_setup=8.127 boundary_hold=0.942 latency_max=2.466 skew=0.222
   flat_timing.func.fast  PASS setup_wns=2.597 hold_wns=0.080 boundary_setup=8.655 boundary_hold=0.586 latency_max=1.730 skew=0.155
   flat_timing.bist.fast  PASS (same figures)
   flat_timing.shift.fast PASS setup_wns=17.587 hold_wns=0.080 scan_en_setup=19.907 scan_en_hold=0.504 skew=0.155
   hold_buffers           PASS rast_channel 6.09%; aflao_rast 0.50%; design 5.54%
   scan_report            PASS rast_channel 10 chains of 471..472 flops; aflao_rast 44 chains of 471..493 flops
   scan_shift             PASS 10 chains (partition), 44 chains (top)
   floorplan              PASS both levels

The flat check's slow-corner clock tree report, over all 20,897 sinks: earliest 3.444 ns (a partition BIST
address register), latest 3.840 ns (the top's readout FIFO), mean 3.629 ns. Each partition copy spreads 0.324 ns
(3.444 to 3.783 ns), the top's own registers 0.049 ns around a mean of 3.815 ns. The worst setup path is the
``ro_ready`` input into the readout engine's output register (+0.249 ns), within the port budget of the
integration notes; the skew across both levels is 0.396 ns against 0.6 ns, where the 78afaef build read 0.940.

``make mode-proofs``: ``held_mode`` PASS and its bad variant FAIL at step 1. The four-state check passed with
``cmd_ready`` at 1 and at 0. The netlist bench (``bist``, ``workload``, ``status_clear`` on the routed netlists of
both levels) passed. ``make checks-bad-input`` ran every check on its bad input in tests/cases and each failed as
required (``0 cases did not fail as required``); ``make power-breakdown-bad-input`` failed on its truncated input
as required. ``make views`` wrote the hand-off views, and its macro map equals doc/macro_map.inc.

Release runs
------------

``signoff run --release`` in the same clone, 4 threads each: ``SIGNOFF PASS rast_channel: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` and ``SIGNOFF PASS aflao_rast: 31 passed; not applicable: frozen,
rebuilt, faults`` (build/release/LEVEL).

A weakness read in this build's logs
------------------------------------

The top's tree-stage hook (flow/aflao_rast/post_cts.tcl) marks each spine delay stage's nets dont_touch by the
name that it gave ``insert_buffer``. The command appends a number to both the buffer and the net name
(``clk_spine_delay03585`` on net ``clk_spine_delay03580``), so the marking found no pin (``STA-0363``, ten
warnings) and was not applied. In this build the five stages stand in the routed netlist as inserted
(``sg13g2_buf_4``, one after the other from ``clk_root_net``), so no figure above depends on it, but later repair
is free to resize them. It is listed as open in the README; the fix changes the top's tree stage and so needs a
rebuild of the top.

The clock budget by part
------------------------

The flat check's slow-corner clock report against the specification's clock budgets (Clocking, Insertion delay
and skew):

.. list-table:: Clock budgets at the slow corner, flat check of this build
   :header-rows: 1

   * - part
     - budget
     - this build
   * - corner pin to a partition clock pin
     - 2.3 ns, 0.1 ns between pins
     - 1.785 to 1.795 ns
   * - partition clock pin to its sinks
     - 2.3 ns, 0.35 ns inside a partition
     - mean 1.816 to 1.821 ns; spread 0.324 ns in each copy
   * - spine registers against partition registers
     - 0.15 ns
     - 0.20 to 0.21 ns (mean 3.815 against 3.601 to 3.616 ns); **over its share**
   * - whole design
     - 5.1 ns, 0.6 ns
     - 3.840 ns, 0.396 ns

The spine registers' share is exceeded while the whole skew holds. The top's tree stage
(flow/aflao_rast/post_cts.tcl) balances its spine to the partition pin's arrival plus the middle of the rising
minimum and maximum clock tree paths of the partition's timing view, (1.785 + 2.093) / 2 = 1.939 ns at the slow
corner, and stopped at an offset of +0.031 ns on its placement estimate. The partition's sinks have a mean of
1.819 ns from its clock pin in the flat check. runs/r22_partition_views.rst traces the gap to the clock port's
driving cell, which the views carry. It is listed as open in the README.
