Release 1.3 closing build
=========================

``make -j2 signoff FLOW_CORES=8`` ran in a fresh clone of 94e2dbf with build/ a link to an empty folder and
the locked files copied in, so that ``lock`` was compared. It built both levels through their ECO rounds, the
abstracts and sign-off's extractions, ran the partition's sign-off (``SIGNOFF PASS rast_channel: 29
passed``) and the strict antenna deck on the partition (no marker), and stopped in ``views`` after 95 min::

    macro_map: FAIL build/handoff_scan/rast_channel.order does not match build/rast_channel/results/ihp-sg13g2/rast_channel/eco2/6_final.v: 58 flops unlisted, 0 listed flops not in the netlist

The macro map compared every scan flop of the netlist with the traced chains, and the 58 spare flops are on
no chain by design. Commit b242a08 leaves them out there, and also mends the abstract of a placed stage, which
CI's early top run had shown to stop on a top-level ``return``. Neither change touches an input of a layout
stage. The clone was moved to b242a08 and ``make -j2 signoff FLOW_CORES=8`` ran again in it. Every flow
stage, ECO round and extraction was kept by its stamp; the abstracts were written again (their script had
changed) with the same views, so the top's stages were kept too. Both sign-off runs, the strict antenna deck on
both GDS files, the views, the hand-off SDCs, ``make checks``, the boundary comparison, the mode proofs, the
four-state check, the netlist bench, ``power-breakdown`` and ``power-corners`` then ran to the end in
60 min. ``signoff run --release`` ran on both levels in the same clone with their own ``--out``, followed by
``make checks-bad-input``, ``make power-breakdown-bad-input`` and ``make pictures``.

Sign-off
--------

``SIGNOFF PASS rast_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` and
``SIGNOFF PASS aflao_rast: 30 passed; not applicable: frozen, rebuilt, faults, record``. Both power goals hold.
With ``--release``, each with its own ``--out``: ``SIGNOFF PASS rast_channel: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` and ``SIGNOFF PASS aflao_rast: 31 passed; not applicable: frozen, rebuilt, faults``.

.. list-table:: Sign-off figures, release 1.2 (588d246, runs/r21_closing_build.rst) against release 1.3 (b242a08)
   :header-rows: 1

   * - figure
     - ``rast_channel`` 1.2
     - ``rast_channel`` 1.3
     - ``aflao_rast`` 1.2
     - ``aflao_rast`` 1.3
   * - ``power_mw`` (goal 42.0 and 188.0)
     - 39.745
     - 39.676
     - 176.808
     - 176.379
   * - ``clock_power_mw``
     - 9.886
     - 9.803
     - 5.906
     - 5.744
   * - ``sequential_power_mw``
     - 13.976
     - 13.981
     - 8.847
     - 8.847
   * - ``macro_power_mw``
     - 14.070
     - 14.070
     - 158.979
     - 158.705
   * - setup / hold slack (ns)
     - +0.211 / +0.100
     - +0.207 / +0.099
     - +0.198 / +0.150
     - +0.259 / +0.150
   * - ``clock_latency_ns`` / ``clock_skew_ns`` / ``port_skew_ns``
     - 1.998 / 0.268 / 0.159
     - 1.994 / 0.171 / 0.103
     - 3.603 / 0.048 / 0.024
     - 3.363 / 0.201 / 0.165
   * - cell area (um2)
     - 576,377
     - 587,385
     - 258,289
     - 263,614
   * - IR drop
     - 0.037%
     - 0.038%
     - 0.082%
     - 0.074%

The top's clock latency fell by 0.24 ns because its spine now takes four delay stages to the partitions' mean,
where release 1.2 took five to the middle of the views' range. Its skew figure is sign-off's own, over the
top's registers and the partition pins.

Project checks
--------------

``checks: 0 failed``. From build/checks/summary.txt:

.. list-table:: Flat timing across both levels, ``func`` (``bist`` reads the same)
   :header-rows: 1

   * - corner
     - setup / hold (ns)
     - latest sink / skew (ns)
     - spine against each partition copy (ns, limit 0.15)
   * - slow
     - +0.071 / +0.263
     - 3.903 / 0.515
     - 0.065
   * - typical
     - +1.612 / +0.152
     - 2.535 / 0.353
     - 0.078
   * - fast
     - +2.515 / +0.072
     - 1.793 / 0.258
     - 0.067

In release 1.2 the spine's share was 0.20 to 0.21 ns at the slow corner. The spine now sits 0.058 to 0.065 ns
before the partition copies' means. Two figures got worse and stay inside their limits. The skew at the slow
corner rose from 0.396 to 0.515 ns: the partition copies' own spread is 0.419 ns (their latest sinks are the
macros' BIST clock pins at 3.903 ns), and the spine's earliest registers (3.387 ns) now lie below the
partitions' earliest (3.477 ns) where they lay above them. The worst setup path, ``ro_ready`` into
``u_readout_engine/ro_data``, fell from +0.249 to +0.071 ns, because the top's registers that capture it now
arrive 0.055 ns before the mean clock arrival that its budget counts from, where they arrived 0.19 ns after it.

``view_clock`` passed at each corner with the views equal to the OpenSTA session to the picosecond (slow 1.565 /
1.961 ns, typical 1.030 / 1.274, fast 0.733 / 0.899; written means 1.777, 1.165 and 0.822 ns). Hold buffers
took 5.80% of the partition's cell area, 0.41% of the top's and 5.26% of the design's. The scan report found
10 partition chains of 471 to 472 flops and 44 chains of 471 to 493 over the design, and the scan shift ran
through all of them. The floorplan check passed at both levels with the spare grid:

::

    PASS  spare reach                  farthest of 4716 registers 137.7 um from a full island (u_arbiter/g_bank\[2\].queue_addr\[0\]\[3\]$_DFF_P_), limit 150
    PASS  spare reach                  farthest of 1969 registers 138.2 um from a full island (u_command_decoder/word_data\[30\]$_DFF_P_), limit 150

The mode proofs, the four-state check (``func`` and ``bist``) and the netlist bench (``bist``, ``workload``,
``status_clear``) passed. ``make checks-bad-input`` ended with ``checks-bad-input: 0 cases did not fail as
required``: each of its nine cases failed for its stated reason, the two new ones among them::

    bad input spine_share: failed as expected (86 s): ... spine_share=0.065 result=FAIL reason=spine_share
    bad input view_clock_late: failed as expected (8 s): view_clock corner=slow sinks=4732 view_min=1.835 earliest=1.565 view_max=2.231 latest=1.961 ... result=FAIL reason=view_min,view_max

``make power-breakdown-bad-input`` failed on its truncated input as required.

Power by corner
---------------

``make power-corners`` gave the partition 31.642 / 39.657 / 49.827 mW at the slow, typical and fast corners
(SRAM 10.871 / 14.066 / 18.485 mW). The estimate with the tied SRAM enables adds 7.930 / 10.408 / 13.178 mW;
both are in doc/integration.rst (Power).

Sign-off against the flat check at the partition pins
-----------------------------------------------------

``make boundary-compare`` reads the worst setup and hold slack of paths through the partition pins in a
session built from each top sign-off run's own inputs (its Liberty list, database, extraction and written
constraints) and in the flat check, by mode, corner and direction. The first comparison read the sign-off
run's constraints in pF where the run writes them in fF (output loads of 10 pF, setup -43 ns); it now sets
the run's units. It then differed by up to 49 ns on setup, because the two sides took different worst paths:
the views carry the scan paths and the reset bypass (``rst_n``'s setup arc of 3.742 ns covers the recovery
of every register through the test bypass), which the views inherit from the flow constraints with the test
controls free, while the flat check holds them by the mode's case analysis. The clock, scan and test pins are
now left out on both sides, and the flat sessions were run again with the committed script to write the
same split. The result (build/boundary/compare.txt), slack in ns, flat minus sign-off:

.. list-table:: Worst slack through the partition pins, ``func`` (``bist`` reads the same)
   :header-rows: 1

   * - corner
     - into, setup
     - into, hold
     - out of, setup
     - out of, hold
   * - slow
     - 2.114 / 6.183 (+4.069)
     - 2.268 / 1.988 (-0.280)
     - 2.965 / 2.743 (-0.222)
     - 1.313 / 1.254 (-0.058)
   * - typical
     - 5.178 / 7.576 (+2.398)
     - 1.332 / 1.151 (-0.180)
     - 5.663 / 5.512 (-0.150)
     - 0.809 / 0.762 (-0.047)
   * - fast
     - 6.879 / 8.359 (+1.479)
     - 0.823 / 0.688 (-0.135)
     - 7.198 / 7.088 (-0.110)
     - 0.506 / 0.469 (-0.038)

In ``shift`` the differences are -1.304 / -0.199 / -0.222 / -0.058 ns at the slow corner and -0.608 / -0.094 /
-0.110 / -0.038 ns at the fast one. Of the 28 pairs, 24 differ by more than 50 ps.

What was traced:

* Into the partitions, setup, ``func`` and ``bist``: sign-off's worst path is the top's reset synchronizer into
  ``u_channel2/rst_n``, against the view's 3.742 ns setup arc on ``rst_n``. That arc is the recovery of every
  partition register through the test bypass, which the view keeps because it is written from the flow
  constraints with ``test_mode`` free. The flat check holds ``test_mode`` at 0 and times ``rst_n`` into the
  partition's own synchronizer only (+6.183 ns). Sign-off is the pessimistic side by up to 4.07 ns.
* The other columns (sign-off optimistic by 0.04 to 0.28 ns, at most 0.135 ns at the fast corner where hold
  binds) were not traced path by path. Two causes are known to act there. The flat check reads the kit's
  Liberty copy with pin capacitance ranges, which lengthens late paths and shortens early ones (68 ps and
  36 ps on the setup path of runs/r14_port_reference.rst). The views give the clock tree paths, and so the
  clock part of their arcs, without the OCV derate, where the flat check derates the partition's own tree
  (5% of 1.8 ns is 0.09 ns at the slow corner). Which worst path each side picks also differs. How much each
  cause gives in each column is not known. Each of these differences is listed open in the README, and the
  flat check, which reads both netlists and no view, passes hold at every corner (+0.072 ns fast).

Stamps at another path
----------------------

After the build, a second clone of b242a08 at another path (/work/other/r23x) was given a link to the same
build folder, and ``make aflao_rast-abstract STAMP_LIST=1 FLOW_CORES=8`` listed the stages in both clones. Each
listed the same 28 stages, from ``rast_channel synth`` to ``aflao_rast abstract_fast``, every one as
``inputs unchanged, kept``, and none as ``would run``. In release 1.2 the ECO rounds, abstracts and top stages
would have run again at another path.

Not checked
-----------

The first run was not repeated from an empty folder at b242a08, so the release rests on one build in two
runs. The kit's extra DRC decks, density and pad-fed IR drop were not run, as in earlier releases. The spine's
delay stages are traced after the tree stage's repair only, not after the ECO rounds.
