Release 1.6 closing build
=========================

``make -j2 signoff FLOW_CORES=8`` ran once, uninterrupted, in a fresh clone of 9b55547 with build/ a link to an
empty folder and the locked files copied in (``git status`` was clean after the copy). It started at 2026-12-24
21:51:02 UTC and ended at 2026-12-25 00:34:03 UTC with exit status 0, 2 h 43 min. In that run it synthesized both
levels at the 9.0 ns grade, built them through their two ECO rounds, wrote sign-off's extractions, the views and
the hand-off, signed off both levels with ``--record``, ran the strict antenna deck on both GDS files, and ran
``make checks``, the boundary comparison, the mode proofs, the four-state check, the netlist bench,
``power-breakdown`` and ``power-corners``. The kit's extra DRC rules ran beside it on each level's final GDS, as
soon as that file was written (below).

After the build, in the same clone: ``signoff run --release`` on both levels, each with its own ``--out``,
``signoff lock``, ``make checks-bad-input``, ``make power-breakdown-bad-input``, ``make four-state-bad-input``,
``make mutant-proofs-bad-input`` and ``make pictures``. The pictures and the rows that ``--record`` wrote to
runs/signoff.csv were copied from this clone. The boundary figures below were taken again from the working
checkout at 942986f on this build's sign-off exports, after the flat check's path-group fix.

A first build of bdb621b was stopped after the partition's first routing, when its tree still showed the
repeater ``wire7097`` (runs/r34_grade_rebuild.rst).

Sign-off
--------

::

    SIGNOFF PASS rast_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aflao_rast: 30 passed; not applicable: frozen, rebuilt, faults, record

With ``--release``::

    SIGNOFF PASS rast_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aflao_rast: 31 passed; not applicable: frozen, rebuilt, faults

``signoff lock``: ``LOCK PASS`` (0 of 7 locked files missing or changed). The workload for sign-off's power ran
at the signed-off period, as the activity run's command line in the sign-off folder shows::

    .../signoff/rast_channel/activity/obj/bench +verilator+seed+1 +test=workload +period_ns=9 +so_counts=...

Slack, worst of the modes (ns), release 1.5 at 10 ns against release 1.6 at 9.0 ns:

.. list-table::
   :header-rows: 1

   * - level, check
     - slow
     - typical
     - fast
   * - ``rast_channel`` setup
     - +0.178 -> +0.118
     - +1.508 -> +1.389
     - +2.246 -> +2.026
   * - ``rast_channel`` hold
     - +0.317 -> +0.311
     - +0.186 -> +0.187
     - +0.101 -> +0.076
   * - ``aflao_rast`` setup
     - +0.176 -> +0.169
     - +1.689 -> +1.300
     - +2.570 -> +1.926
   * - ``aflao_rast`` hold
     - +0.451 -> +0.451
     - +0.264 -> +0.265
     - +0.151 -> +0.150
   * - flat setup
     - +0.171 -> +0.131
     - +1.654 -> +1.266
     - +2.544 -> +1.892
   * - flat hold
     - +0.319 -> +0.339
     - +0.186 -> +0.187
     - +0.101 -> +0.094

The partition's worst setup path is the ``A_DOUT`` capture (``g_bank[3].u_sram/u_macro/A_DOUT[4]`` to
``g_bank[3].u_pipeline/read_data[4]``), as in release 1.5 timed at 9.0 ns (+0.123 ns there). The top's is
``ro_ready`` to ``u_readout_engine/ro_data[18]`` (+0.169 ns), against -0.824 ns for release 1.5's top at 9.0 ns.
In the flat check the worst setup path is the ``A_DOUT`` capture (+0.131 ns). In the flat check at 942986f
(``FLAT_ENDPOINT_SLACK=0.5``, ``func``, slow) ``ro_ready`` reaches 68 registers with under +0.5 ns, the worst
``ro_data[18]`` at +0.157 ns (-0.829 ns in release 1.5 at 9.0 ns), and no ``cmd_valid`` or ``cmd_last`` path is
under +0.5 ns (+0.070 ns before).

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - goal or budget (1.6)
     - release 1.6
     - release 1.5 at 10 ns
   * - ``rast_channel`` ``power_mw``
     - 46.6
     - 44.368
     - 40.349
   * - ``aflao_rast`` ``power_mw``
     - 208.8
     - 198.284
     - 179.093
   * - partition clock network
     - 11.65
     - 11.095
     - 10.526
   * - top clock trunk and spine tree
     - 7.21
     - **7.425**
     - 5.700
   * - ``acq_input``
     - 2.44
     - **2.567**
     - 2.454 (budget 2.2, missed and not reported in release 1.5)
   * - ``readout_engine``
     - 6.99
     - 6.862
     - -
   * - ``command_decoder``
     - 1.66
     - 1.636
     - -
   * - partition SRAMs
     - 15.64
     - 15.634
     - 14.071

The unit budgets were first written rounded to 0.1 mW (77bf3bf changed them). Read against this build, the SRAM
row then gave 15.634 against 15.6 mW, although it is release 1.5's 14.071 mW scaled to 9.0 ns against the scaled
14.1 mW budget. The budgets are now the scaled values to 0.01 mW, which is the derivation that the specification
states, and every partition row holds. The partition's other rows (registers of each unit, logic and delay
cells) all hold with at least 0.01 mW to spare (build/power/rast_channel.rst).

Two top rows are missed. The spine tree holds 97 dummy loads from the tree builder (27 of them ``sg13g2_buf_16``,
all below ``clk_spine_tap``) against 29 in release 1.5, and 12 more ``buf_16`` and 21 more ``buf_4`` clock
buffers, with the top's own skew 0.232 ns against 0.047 ns. The top's registers are those of release 1.5, so the
cause lies in how the builder balanced the spine tree on the new placement. It was not traced further, and no fix
was tried. ``acq_input`` is over by 0.127 mW, and was over in release 1.5 by 0.254 mW at 10 ns.

Project checks
--------------

``make checks``: 0 failed. Flat timing, worst of the modes (ns)::

    slow     setup +0.131   hold +0.339   insertion 3.782   skew 0.388   spine share 0.032
    typical  setup +1.266   hold +0.187   insertion 2.479   skew 0.282   spine share 0.055
    fast     setup +1.892   hold +0.094   insertion 1.766   skew 0.216   spine share 0.048

The views' clock tree paths equal the OpenSTA session's at every corner (``view_min`` and ``view_max`` 1.533 and
1.812 ns slow). Hold buffers are 7.21% of the partition's cell area, 1.03% of the top's and 6.59% of the
design's. The partition has 10 chains of 472 or 473 flops and the top 44 chains of 472 to 493, and every chain
shifts. The floorplan check passes on both routed levels: 55 spare islands in the partition and 29 at the top,
each complete, the farthest register 137.7 and 138.8 um from a full island. The strict antenna deck found no
marker on either GDS, the mode proofs passed (2 of 2), ``FOUR-STATE PASS`` in both modes, and the netlist bench
passed ``bist``, ``workload``, ``status_clear`` and the four ``zoom_off`` tests on the routed netlists of both
levels, with 8,192 readout cycles and 10,263 BIST cycles. Every bad input failed as required
(``checks-bad-input``: 0 cases did not fail as required; power breakdown, four-state and the mutant proofs'
open-input case each failed on its own reason).

The partition's clock tree (b492953): no ``wire7097``, clock latency 1.925 ns against 1.961 ns and skew 0.159 ns
against 0.207 ns at sign-off's slow corner.

Sign-off against the flat check at the partition pins
-----------------------------------------------------

The closing build's ``make checks`` and ``make boundary-compare`` took the first path group's path, which in
``func`` and ``bist`` was the reset's recovery or removal. 942986f takes the worst path of all groups, and the
flat check (``func``, ``bist``, ``shift`` at the slow and fast corners, ``func`` at the typical one) and the
comparison ran again from the working checkout on this build's sign-off exports, with every other figure of the
check the same as in the build. Worst slack through the functional partition pins (ns)::

    mode        corner   direction  side    sign-off     flat   difference
    func, bist  slow     into       hold      2.2285    1.729     -0.499   flat: reset removal, not in the views
    func, bist  slow     out_of     setup     1.1822   1.1449     -0.037
    func, bist  slow     out_of     hold      1.3233   1.2861     -0.037
    func        typical  out_of     setup     4.1928   4.1609     -0.032
    func, bist  fast     out_of     hold      0.4699   0.4423     -0.028
    shift       slow     into       hold      2.2285   2.0751     -0.153
    shift       fast     into       hold      0.8288   0.7699     -0.059

Into the partitions sign-off is more pessimistic than the flat check on setup (1.722 against 3.421 ns at the
slow corner).

scripts/boundary_paths.sh then read the hold paths into the partitions group by group (sign-off's session on
the views against the flat session), in ``func`` at all three corners and in ``shift`` at the slow and fast
ones, each session first reproducing the comparison's slacks to the last digit. Flat minus sign-off, with its
parts: a is the derate on the partition's clock tree, b the derate on its data path from the pin to the register,
c the top's side and d the rest (the view's hold arc against the register's own check)::

    group          corner  sign-off     flat   difference        a        b        c        d
    mbist_a_op     slow      3.0671   2.8007     -0.266   -0.082   -0.111   -0.056   -0.017
    mbist_a_addr   slow      2.9529   2.6919     -0.261   -0.080   -0.098   -0.060   -0.024
    cfg_we         slow      2.9528   2.7330     -0.220   -0.083   -0.092   +0.054   -0.099
    smp_data       slow      2.2285   2.0751     -0.153   -0.084   -0.093   -0.025   +0.048
    mbist_a_exp    slow      3.3285   3.2907     -0.038   -0.083   -0.127   -0.067   +0.240
    mbist_a_addr   fast      1.1071   1.0111     -0.096   -0.036   -0.040   -0.058   +0.038

The figures are the same in ``func`` and ``shift`` (within 0.1 ps) for every group that both time, and the
largest differences are -0.266 / -0.157 / -0.096 ns (slow / typical / fast). Removing the derates in the flat
session shortened every partition clock tree by exactly 1/1.05 and every data path by 1/0.95, so a and b are the
derate alone. The view's own arc (d) is up to 0.10 ns optimistic on some groups and up to 0.25 ns pessimistic on
others. The worst group in release 1.5 at 10 ns, read the same way, was ``mbist_a_exp`` at -0.317 ns in
``shift`` at the slow corner, against the 0.188 ns that the worst-path comparison showed. The hold margins on
partition arcs are derived again from these figures as 0.30 / 0.20 / 0.15 ns (doc/integration.rst, Margin on
partition arcs), with the setup margins unchanged at 0.20 / 0.15 / 0.10 ns.

The script fails when a session's slacks differ from the comparison's: pointed at the closing build's own
folders, whose flat figures still named the reset's recovery path on setup into the partitions, it stopped with
``known slacks side=flat corner=slow: differ from .../checks/flat_timing/func.slow/boundary.txt`` (exit 1).

Not read: setup path by path, ``bist`` apart from ``func``, ``shift`` at the typical corner, and the cause of d
inside the views.

The kit's extra DRC rules
-------------------------

``make drc-extra-rast_channel`` and ``make drc-extra-aflao_rast`` (``DRC_EXTRA_JOBS=2``) started on each level's
final GDS of this build as soon as it was written: the partition at 22:53 UTC, the top with its partitions merged
at 23:39 UTC. At 02:20 UTC neither had ended. In both, the front-end, back-end and well decks had finished with no
marker (0 items in front.lyrdb, back.lyrdb and wells.lyrdb of each run), and the kit's maximal deck, which holds
the latch-up rules and runs on one thread, had used 204 CPU minutes on the partition and 152 on the top, against
102 and 142 minutes for the whole latch-up deck on releases 1.5 and 1.4. The two runs shared the machine with the
closing build's last hour and the post-build runs. So the extra rules are not yet judged on either level of
release 1.6, and no run has yet judged the top's extra rules on a current layout.

Not checked, or left open
-------------------------

* The top's clock network and ``acq_input`` budgets above.
* The kit's extra DRC rules on both levels of release 1.6: the maximal deck had not ended (above).
* A 300-byte global-route congestion report (one gcell with an overflow of 1 on ``smp_data`` and
  ``clk_branch_u_channel3_net``) was written during the top's flow into a file whose name is a control character,
  in the clone's root. Its cause was not found, and the routed top has no DRC marker.
* Density rules and static IR drop from real supply pads, as in release 1.5.
