Release 1.5 closing build
=========================

``make -j2 signoff FLOW_CORES=8`` ran once, uninterrupted, in a fresh clone of 39103d5 with build/ a link to an
empty folder and the locked files copied in (``git status`` was clean after the copy, so ``lock`` compared the
committed files). It started at 2026-12-24 16:18:06 UTC and ended at 18:19:48 UTC with exit status 0, 2 h 02
min. In that one run it synthesized both levels from the RTL with ``zoom_off``, built them through their two
ECO rounds on the PDK's standard-cell Liberty, wrote sign-off's extractions, the views and the hand-off, signed
off both levels with ``--record``, ran the strict antenna deck on both GDS files, and ran ``make checks``, the
boundary comparison, the mode proofs, the four-state check, the netlist bench, ``power-breakdown`` and
``power-corners``. A development build of the same commit in the working checkout ran beside it and gave the same
DEF (headers aside), netlists and sign-off figures.

After the build, in the same clone: ``signoff run --release`` on both levels, each with its own ``--out``,
``make checks-bad-input``, ``make power-breakdown-bad-input``, ``make liberty-compare`` with its bad input,
``make four-state-bad-input`` and ``make pictures``. The pictures, doc/macro_map.inc, doc/spare_islands.inc and
the rows that ``--record`` wrote to runs/signoff.csv were copied from this clone. The boundary paths below were
read from the working checkout on this build's sign-off runs and flat check.

Sign-off
--------

::

    SIGNOFF PASS rast_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aflao_rast: 30 passed; not applicable: frozen, rebuilt, faults, record

With ``--release``::

    SIGNOFF PASS rast_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aflao_rast: 31 passed; not applicable: frozen, rebuilt, faults

Both power goals hold (40.349 of 42.0 mW, 179.093 of 188.0 mW). The mutant survivors are partition 28, 29, 32,
97, 98 and 106 and top 0, 9, 18 and 107, with the same change texts as in release 1.4. All but top 9, 18 and
107 have a proof in tests/cases/mutant_proofs (``make mutant-proofs``: ``MUTANT PROOFS PASS 19 of 19``, run on
the folded RTL before this build); 9 and 18 stand on the reason of p110, and 107 on the reason written in
runs/r31_liberty_rebuild.rst.

The figures of both levels against release 1.4, at each corner, and what moved are in
runs/r31_liberty_rebuild.rst.

Project checks
--------------

``make checks``: 0 failed. Flat timing, worst of the modes (ns)::

    slow     setup +0.171   hold +0.319   insertion 3.892   skew 0.381   spine share 0.017
    typical  setup +1.654   hold +0.186   insertion 2.530   skew 0.252   spine share 0.039
    fast     setup +2.544   hold +0.101   insertion 1.790   skew 0.181   spine share 0.035

The views' clock tree paths equal the OpenSTA session's at every corner (``view_min`` and ``view_max`` 1.606 and
1.980 ns slow). Hold buffers are 5.36% of the partition's cell area, 0.86% of the top's and 4.91% of the design's.
The partition has 10 chains of 472 or 473 flops (4,723 flops) and the top 44 chains of 472 to 493, and every chain
shifts. The floorplan check passes on both routed levels: 55 spare islands in the partition and 27 at the top,
each with all ten kinds free and no spare in use, the farthest register 137.7 and 137.0 um from a full island.
The partition's island count follows its placement (the lattice where registers are, plus an island for any
register still out of reach), and this placement asked for 55 where release 1.3's asked for 58. The strict
antenna deck found no marker on either GDS, the mode proofs passed (2 of 2), ``FOUR-STATE PASS`` in both modes,
and the netlist bench passed ``bist``, ``workload``, ``status_clear`` and the four ``zoom_off`` tests on the
routed netlists of both levels.

Every bad input failed as required, the new ``spine_stage_resized`` case among them::

    bad input spine_stage_resized: failed as expected (1 s): Error: resize.tcl, 16 spine delay stages changed:
      clk_spine_delay43594 sg13g2_buf_2 {2246400 1413720}, ...
    checks-bad-input: 0 cases did not fail as required
    bad input power_breakdown_truncated: failed as expected
    bad input liberty_compare_pin_removed: failed as expected: LIBERTY COMPARE FAIL slow_1p08V_125C: ...

Sign-off against the flat check at the partition pins
-----------------------------------------------------

``make boundary-compare`` (worst slack through the partition pins, clock, scan and test pins left out), ns::

    mode        corner   direction  side    sign-off     flat   difference
    func, bist  slow     into       hold      2.2627    2.158     -0.105
    func, bist  slow     out_of     setup     2.6128   2.5794     -0.033
    func, bist  slow     out_of     hold      1.3033   1.2755     -0.028
    func        typical  into       hold      1.3655   1.2384     -0.127
    func        typical  out_of     setup     5.4191   5.3967     -0.022
    func, bist  fast     into       hold      0.8566   0.7324     -0.124
    func, bist  fast     out_of     setup     7.0253   7.0085     -0.017
    func, bist  fast     out_of     hold      0.4669    0.443     -0.024
    shift       slow     into       hold      2.2627   2.0751     -0.188
    shift       slow     into       setup    12.0786  10.0908     -1.988
    shift       fast     into       hold      0.8566   0.7919     -0.065

Into the partitions, sign-off's setup is 1.5 to 4.3 ns more pessimistic in ``func`` (its worst is the view's
``rst_n`` arc). With one Liberty everywhere the library's part of the differences is gone, and the optimistic
ones are smaller than release 1.4's (0.280, 0.180 and 0.135 ns into hold, 0.222 ns out of setup at the slow
corner). scripts/boundary_signoff.tcl now also writes the worst path of each pin group, and the paths were read
at the slow and fast corners:

* Out of the partitions on hold both sessions take the same path, ``u_channel1/u_arbiter/overflow`` into
  ``stat_overflow[1]``. On setup sign-off's worst is ``u_channel1`` into
  ``u_readout_engine/gen_fifo[1].storage[3][14]``. The flat check's reports of the boundary hold only paths into
  the partitions on setup, so its worst path out of them was not read. The 17 to 34 ps are of the size that
  release 1.3's split gave the view's output arc against the routed wire.
* Into the partitions on hold in ``func`` and ``bist``, sign-off's worst is an acquisition register into the
  partition (``u_acq_input/gen_channel[3].pin_data[0]`` at the slow corner, ``gen_channel[0].pin_trig`` at the
  fast one), and the flat check's is the release of ``rst_n`` from ``u_test_control/u_reset_sync/stage2`` into
  ``u_channel0/u_reset_sync/stage1``, a removal check that the view does not carry (+2.158 / +1.238 / +0.732 ns).
* Into the partitions on hold in ``shift``, the flat check's report of that group did not name the path of its
  worst slack, so the 0.188 ns at the slow corner was not split by path.
* In ``shift`` the worst setup into a partition is ``rst_n`` under the 20 ns bound on both sides, which the view
  cannot time without the partition's clock latency (flat +10.091 ns).

doc/integration.rst (Margin on partition arcs) now gives 0.20 / 0.15 / 0.10 ns on setup and 0.20 / 0.15 /
0.15 ns on hold (slow / typical / fast), in place of 0.30 / 0.20 / 0.15 ns. Each covers the larger of the
measured optimistic difference and the estimated derate left out of the arcs into a partition. The views cannot
carry that derate, so the top's sign-off is not within 50 ps of the flat check on partition arcs.

The kit's extra DRC rules
-------------------------

``make drc-extra-rast_channel`` and ``make drc-extra-aflao_rast`` run sign-off's drc with ``extra_rules = true``
on a copy of each configuration, each with its own ``--out``. They ran on this build's GDS, beside the
development build, so their times are longer than on a quiet machine. On the release 1.4 GDS (c7e2f96's
closing build, both levels side by side at ``-j 4``) they had taken 93 min for the partition and 2 h 27 min for
the top, with no marker at either level. The longest deck is the latch-up deck (LU.c, LU.c1), which runs on one
thread: 91 min on the partition and 2 h 22 min on the top. The well and active deck took 62 and 80 min, and the
main decks 4 to 10 min each. So the extra
rules do not fit the closing build, and both configurations keep ``extra_rules = false`` with these times as the
reason.

On the release 1.5 partition (this build's GDS and database), ``make drc-extra-rast_channel`` passed::

    PASS  drc          3 of 3 items passed, 6316 s
    deck ran 862 KLayout rules; markers in .../signoff/rast_channel_extra_rules/drc
    drc_violations 0

Every deck, the six extra ones included, reported 0 markers, so no rule has a marker to place. The run took
1 h 45 min of wall time on the loaded machine, 102 min of it in the latch-up deck and 57 min in the well and
active deck. The top's run on this build's merged GDS started at 17:49 UTC and had not ended when these records
were written (its first extra deck had run for an hour, against 17 min on release 1.4's GDS), so the top's
extra rules on the release 1.5 layout are not judged here.

Not run or not met
------------------

The partition's clock network draws 10.526 mW against its 10.5 mW budget (runs/r31_liberty_rebuild.rst).
The top's extra DRC rules on the release 1.5 GDS had not finished. Density rules (no fill is drawn) and static
IR drop from real supply pads were not run. The boundary split in
``shift`` into the partitions was not read path by path.
