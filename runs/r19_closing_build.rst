Closing build of release 1.2
============================

``make -j2 signoff`` ran in a fresh clone of 78afaef with build/ a link to an empty folder, at 8 flow threads
and 6 sign-off threads, beside a copy of the locked files, so that ``lock`` was compared. It signed both levels
off, ran the strict antenna deck on both hand-off GDS files and the hand-off SDCs, and then stopped in
``make checks``: the flat timing check failed at the slow corner. The steps that the recipe runs after the
checks (four-state check, netlist bench, ``power-breakdown``, ``power-corners``) were then run by hand in the
same clone, and ``signoff run --release`` on both levels, each with its own ``--out``.

Runs that led to this build
---------------------------

Each of these was a development run in a second clone; none of their folders is kept.

* At a8b51e0 the partition signed off (``SIGNOFF PASS rast_channel: 29 passed``; the 600 um repeaters cleared
  the capacitance miss of runs/r18_first_rebuild.rst), but the strict antenna step failed with no report: the
  kit's deck opens its report relative to the GDS's folder. scripts/strict_antenna.sh now passes absolute
  paths (5ff4354).
* The top of the same build signed off (``SIGNOFF PASS aflao_rast: 30 passed``, 176.15 mW), and the strict deck
  marked two ``sg13g2_buf_4`` repeater inputs, ``u_acq_input/wire4455`` and ``wire4625``, at cumulative ratios of
  200.35 and 200.36 against 200. The router's checker read 199.76 and 199.47 on the same nets. The margin of 10%
  that the top had set did nothing: ``repair_antennas -ratio_margin`` lowers only partial-area limits, and the
  kit's metal limits are cumulative. flow/common/antenna_margin.tcl lowers every limit by the margin while the
  repair runs (9554112).
* Run after global routing, that repair added 34 jumpers and 7 diodes, and the first ECO round's setup repair
  then stopped on ``RSZ-0074`` (``u_readout_engine/net2157``, a route to 1 of 5 pins). The repair with the
  margin runs only in the ECO rounds, on the detailed routes (78afaef). There it added 36, 2 and 1 diodes in
  the first round and found nothing in the second; the top then signed off and the strict deck found no marker.

Sign-off
--------

``SIGNOFF PASS rast_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` and
``SIGNOFF PASS aflao_rast: 30 passed; not applicable: frozen, rebuilt, faults, record``. Both power goals hold.

.. list-table:: Sign-off figures, release 1.1 closing build (59d2478) against this build (78afaef)
   :header-rows: 1

   * - figure
     - ``rast_channel`` 1.1
     - ``rast_channel`` 1.2
     - ``aflao_rast`` 1.1
     - ``aflao_rast`` 1.2
   * - ``power_mw`` (goal 42.0 and 188.0)
     - 48.222
     - 39.615
     - 213.928
     - 176.137
   * - ``clock_power_mw``
     - 16.014
     - 9.748
     - 9.08
     - 5.758
   * - ``sequential_power_mw``
     - 16.505
     - 13.985
     - 8.96
     - 8.847
   * - ``macro_power_mw``
     - 14.070
     - 14.070
     - 192.89
     - 158.460
   * - setup / hold slack (ns)
     - +0.260 / +0.097
     - +0.258 / +0.101
     - +0.192 / +0.150
     - +0.225 / +0.150
   * - ``clock_latency_ns`` / ``clock_skew_ns`` / ``port_skew_ns``
     - 1.905 / 0.325 / 0.250
     - 1.953 / 0.857 / 0.473
     - -
     - 3.628 / 0.059 / 0.036
   * - synthesized cells / cell area (um2)
     - 24,586 / 581,332
     - 24,302 / 577,172
     - 8,504 / 265,967
     - 8,514 / 258,022
   * - ``die_area_um2`` (goal 2,890,000 and 13,180,000)
     - 2,883,125
     - 2,883,125
     - 13,174,300
     - 13,174,300
   * - ``ir_drop_pct`` (at most 1.5)
     - 0.045
     - 0.037
     - 0.076
     - 0.082
   * - mutants, general / control
     - 93.3% / 80%
     - 93.3% / 80%
     - 90% / 90%
     - 90% / 90%

The top's 1.1 figures are those of the ECO top ``aflao_rast_status_clear``; its clock and sequential figures are
from runs/r16_power_baseline.rst. The partition's ``port_skew`` item reads 0.384 ns at the slow corner in func
(at most 0.5) and 0.473 ns in shift (at most 1.2).

Power by class
--------------

From ``make power-breakdown`` on the sign-off folders of this build (build/power/LEVEL.rst), against the baseline
of runs/r16_power_baseline.rst. mW at the typical corner on the workload.

.. list-table:: Power by class, before and after
   :header-rows: 1

   * - class
     - ``rast_channel`` 1.1
     - ``rast_channel`` 1.2
     - ``aflao_rast`` own 1.1
     - ``aflao_rast`` own 1.2
   * - clock tree buffers
     - 15.99
     - 9.72
     - 9.08
     - 5.75
   * - clock gates
     - 0.02
     - 0.03 (15 gates)
     - none
     - none
   * - register clock pins (estimate)
     - 13.85
     - 11.29
     - 8.02
     - 7.94
   * - register data
     - 2.66
     - 2.70
     - 0.94
     - 0.91
   * - logic
     - 1.27
     - 1.31
     - 2.99
     - 3.07
   * - hold delay cells
     - 0.36
     - 0.50 (2,256 cells)
     - 0.01
     - 0.004
   * - SRAM port A, port B, rest
     - 5.61, 8.14, 0.32
     - 5.61, 8.14, 0.32
     - -
     - -
   * - leakage
     - 0.01
     - 0.01
     - 0.004
     - 0.004
   * - partition copies
     - -
     - -
     - 192.89
     - 158.46
   * - total
     - 48.222
     - 39.615
     - 213.927
     - 176.137

The clock tree's buffers fell by 6.3 mW in the partition and 3.3 mW at the top, from the leaves sized to
``sg13g2_buf_4``; the register clock pins fell by 2.6 mW in the partition, from the 640 readout slot flops behind
their bank gates. At the corners (``make power-corners``) the partition takes 31.59 mW slow, 39.60 mW typical and
49.75 mW fast on the workload.

Project checks
--------------

``make checks`` (build/checks/summary.txt): 10 of 13 passed. Hold buffers 6.39% of cell area in the partition,
0.44% at the top and 5.81% over the design; scan chains 10 of 471 to 472 flops in the partition and 44 of 471 to
493 over the design, scan shift through all of them; floorplan on both levels; flat timing at the typical and fast
corners. Flat timing at the slow corner failed in all three modes:

::

   flat_timing.func.slow  FAIL setup_wns=-0.618 setup_tns=-3.841 hold_wns=0.276 latency_max=4.123 skew=0.940 reason=setup,skew
   flat_timing.bist.slow  FAIL (same figures)
   flat_timing.shift.slow FAIL setup_wns=13.656 skew=0.940 reason=skew
   flat_timing.func.typ   PASS setup_wns=1.773 hold_wns=0.154 latency_max=2.688 skew=0.592
   flat_timing.func.fast  PASS setup_wns=2.626 hold_wns=0.078 latency_max=1.885 skew=0.400

Insertion stays within 5.1 ns at every corner; the skew limit of 0.6 ns is missed at the slow corner and met at
0.592 ns at the typical one. The four-state check and the netlist bench (``bist``, ``workload``, ``status_clear``
on the routed netlists of both levels) passed.

``make checks-bad-input`` then ran every check on its bad input in tests/cases, and each failed as required;
``make power-breakdown-bad-input`` failed on its truncated input as required.

Release runs
------------

``signoff run --release`` in the same clone: ``SIGNOFF PASS rast_channel: 30 passed`` and
``SIGNOFF PASS aflao_rast: 31 passed`` (build/release/LEVEL).

Cause of the flat miss, as far as it was read
---------------------------------------------

The skew is inside the partition. Over the four copies the sinks spread 0.914 ns each, and the top's own 1,969
flops 0.062 ns. The partition's own sign-off reads the same: ``clock_skew_ns`` 0.857, against 0.585 at b321ac3 and
0.325 in release 1.1. Its earliest sinks are the BIST input registers (``bist_b_addr[8]`` at 1.569 ns at the slow
corner), behind the BIST gate and four buffer levels; its latest are the readout slots of bank 3 (2.426 ns), behind
the slot gate, where the split buffer of the gated net (``clkbuf_0_u_readout/g_bank[3].slot_clk_split0``) is an
``sg13g2_buf_4`` driving eight level-4 buffers (0.130 pF, 0.221 ns slew, 0.258 ns). flow/common/clock_fanout.tcl
gives split buffers the leaf size whatever they drive, which size_clock_leaves itself would not do.

The worst setup path starts at the top's ``u_test_control/mbist_mode_held`` (clocked at 3.840 ns), runs through
two hold delay cells at the partition's input (1.27 ns) and the write arbiter, and ends at
``u_channel0/g_bank[2].u_pipeline/sram_a_men``, whose leaf arrives at 1.37 ns inside the partition against a mean
of 1.78 ns. The partition's port budgets count from the mean arrival, so its own sign-off does not see an early
capture leaf; the flat check does.

Not done in that build: a partition tree with the split buffers at the tree's own size and the early gated
branches delayed to the mean, and a rebuild of both levels on it.
