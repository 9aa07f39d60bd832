Aflao-RAST releases
===================

A release of Aflao-RAST is one commit of this repository from which both levels, ``rast_channel`` and
``aflao_rast``, are built and signed off by a single ``make -j2 signoff``. A release is signed off only when
the machine's ``signoff`` command ends in ``SIGNOFF PASS`` on every configuration that the release builds, in
its closing build. That build runs in a fresh clone of the release commit with build/ a link to an empty
folder. Its record is kept in runs/, and the rows that ``signoff run --record`` writes are kept in
runs/signoff.csv, which holds those of the latest closing build.

.. list-table:: Releases
   :header-rows: 1
   :widths: 8 12 14 12 22 32

   * - Release
     - Rebuild from
     - Closing build at
     - Records at
     - Run record
     - Change
   * - 1.0
     - 552a283
     - 2383d61
     - 552a283
     - runs/r12_closing.rst
     - first release, both levels signed off
   * - 1.1
     - 242b7c2
     - 59d2478
     - 242b7c2
     - runs/r15_status_clear.rst
     - CLEAR packet of the command link, as a functional ECO on the routed release 1.0 top
   * - 1.2
     - 588d246
     - 588d246
     - 18efa42
     - runs/r21_closing_build.rst
     - CLEAR folded into the RTL, clock leaves sized, readout slots gated, partition tree balanced
   * - 1.3
     - b242a08
     - b242a08
     - 222a3df
     - runs/r27_closing_build.rst
     - spare islands at both levels, views without the clock driving cell, spine balanced to the
       partition's mean
   * - 1.4
     - c7e2f96
     - c7e2f96
     - a3e6788
     - runs/r30_closing_build.rst
     - CONTROL ``zoom_off`` as a metal-only ECO on the routed release 1.3 partition, in five spare cells
   * - 1.5
     - 39103d5
     - 39103d5
     - see runs/r32
     - runs/r32_closing_build.rst
     - CONTROL ``zoom_off`` folded into the RTL, one standard-cell Liberty (PDK revision 0.1.4) at every
       stage
   * - 1.6
     - 9b55547
     - 9b55547
     - see runs/r35
     - runs/r35_closing_build.rst
     - the 9.0 ns grade (111.1 MHz): ``ro_ready``, ``cmd_valid`` and ``cmd_last`` one gate ahead of their
       registers, BIST inputs split half and half, partition tree at 250 um without its port repeater
   * - 1.7
     - 38ac571
     - 38ac571
     - see runs/r40
     - runs/r40_closing_build.rst
     - hand-off release at 9.0 ns: spine tree over the spine alone with the corridor registers on leaves of
       their own, partition port repeater restored, ``acq_input`` budget derived again, setup margins on
       partition arcs read path by path
   * - 1.8
     - 9cabfe1
     - ff65c1e, 9cabfe1
     - see runs/r44
     - runs/r44_closing_build.rst
     - readout's first beat after words 0 and 1, ``rst_n`` window in scan test, margins on partition arcs
       derived again

.. list-table:: Sign-off of each release
   :header-rows: 1

   * - Release
     - Configurations, checks passed
     - With ``--release``
     - ``power_mw``, partition and whole design
   * - 1.0
     - ``rast_channel`` 29, ``aflao_rast`` 30
     - 30, 31
     - 48.22, 213.93
   * - 1.1
     - ``rast_channel`` 29, ``aflao_rast`` 30, ``aflao_rast_status_clear`` 31
     - 30, 31, 32
     - 48.222, 213.927 (``aflao_rast_status_clear``)
   * - 1.2
     - ``rast_channel`` 29, ``aflao_rast`` 30
     - 30, 31
     - 39.745, 176.808
   * - 1.3
     - ``rast_channel`` 29, ``aflao_rast`` 30
     - 30, 31
     - 39.676, 176.379
   * - 1.4
     - ``rast_channel`` 29 and ``aflao_rast`` 30 (release 1.3), ``rast_channel_zoom_off`` 30,
       ``aflao_rast_zoom_off`` 31
     - 31, 32 (the ``zoom_off`` configurations)
     - 39.677, 176.382
   * - 1.5
     - ``rast_channel`` 29, ``aflao_rast`` 30
     - 30, 31
     - 40.349, 179.093
   * - 1.6
     - ``rast_channel`` 29, ``aflao_rast`` 30
     - 30, 31
     - 44.368, 198.284 (goals 46.6, 208.8)
   * - 1.7
     - ``rast_channel`` 29, ``aflao_rast`` 30
     - 30, 31
     - 44.237, 196.987 (goals 46.6, 208.8)
   * - 1.8
     - ``rast_channel`` 29, ``aflao_rast`` 30
     - 30, 31
     - 44.351, 197.332 (goals 46.6, 208.8)

The power goals of 42.0 and 188.0 mW apply to releases 1.2 to 1.5, at 10 ns. Releases 1.6 to 1.8 are at the
9.0 ns grade, with goals of 46.6 and 208.8 mW, the same energy per cycle. Each figure is given by the run record of its
release.


Rebuilding a release
--------------------

An older release is rebuilt from its own commit, because later commits change the RTL, the flow or the
sign-off configurations. The steps are:

1. Clone the repository and check out the commit in the column "Rebuild from" above.
2. Make build/ a link to an empty folder. From release 1.2 on, the closing builds had the locked files copied
   in, so that sign-off's ``lock`` check compared them, and a rebuild should do the same with the files locked
   for that release. Release 1.6 changed the locked limits to the 9.0 ns grade, so releases 1.2 to 1.5 are
   rebuilt with the limits files committed at their own commit (10 ns, 42.0 and 188.0 mW) and are signed off
   against those. Their ``signoff lock`` check then reports the difference from the current lock, which is the
   new grade and not a fault of the release.
3. Run ``make -j2 signoff FLOW_CORES=8``.

A stage repeats its result exactly only at the thread count of the closing build, which was 8 flow threads
for every release. Releases 1.1 and 1.4 are ECOs on an earlier layout, so their commits build that layout first
(release 1.0 and release 1.3) and then the ECO. The commit of the release must be used, not a later one,
because release 1.2 removed the ECO stages of release 1.1 and release 1.5 those of release 1.4.


Release 1.0
-----------

Release 1.0 is the first release. The RTL was frozen at commit d485a6a, and both levels were routed, repaired
in two ECO rounds and signed off on it. The closing build at 2383d61 took 3 h 12 min from synthesis to the
netlist bench and reproduced every figure of the earlier two-pass build at 7231000, whose flow files it
shares. The record that its sign-off runs wrote equals the committed one value for value. Release 1.0 refuses
opcode 4 of the command link, so ``stat_cmd_error`` falls only at reset.


Release 1.1
-----------

Release 1.1 adds the CLEAR packet (opcode 4), a header-only packet that clears ``stat_cmd_error``. It is a
functional ECO, ``status_clear``, on the routed release 1.0 top. Nine gates are added in
``u_command_decoder`` next to the flag register, no cell is moved, removed or resized, and 35 nets are routed
again. The RTL and testbench changes were kept as patches in eco/status_clear/ that make applied to a copy
under build/, so ``make`` still built release 1.0 exactly and ``make views-status_clear`` built the views of
release 1.1. The partition is that of release 1.0. The closing build at 59d2478 took 4 h 21 min and rebuilt
release 1.0 with the layouts and figures of its own closing build before the ECO.


Release 1.2
-----------

Release 1.2 is a full rebuild of both levels that recovers power on the sustained workload at the typical
corner, against goals of at most 42.0 mW for the partition and 188.0 mW for the whole design. The CLEAR packet
is part of rtl/command_decoder.sv, and the testbench and model are those of release 1.1. Every clock tree leaf
that drives register clock pins alone is sized from ``sg13g2_buf_16`` to ``sg13g2_buf_4`` after the tree is
built, and each bank's five readout slots in the partition sit behind one clock gate
(runs/r17_power_changes.rst). The change was reviewed as P1 to P6 (design review, Review of the release 1.2
power change). The first build of
these changes, at 78afaef, missed the flat check's clock skew (runs/r19_closing_build.rst). The partition's
tree is therefore balanced after the fanout split and the leaf sizing (runs/r20_clock_balance.rst), and the
top's ``func`` and ``bist`` constraints hold the held BIST mode register at the mode's value, with a proof
(``make mode-proofs``). The closing build at 588d246 ran to its end in 2 h 10 min, and the partition and the
whole design take 17.6% and 17.4% less power than in release 1.1.


Release 1.3
-----------

Release 1.3 is a full rebuild of both levels with the function, outline, floorplan and every target of
release 1.2. It adds islands of spare cells to both levels for metal-only fixes (runs/r24_spare_islands.rst).
The timing views are written from constraints without the driving cell that the flow puts on ``clk``, on
sign-off's extraction of the hand-off layout, and the top's spine is balanced to the partition's mean sink
arrival, which the abstract writes beside each view (runs/r25_views_spine.rst). A trial on the routed
partition wired two spares into a live net in metal alone, and sign-off's ``frozen`` check passed on it
(runs/r26_metal_trial.rst). The testbench, model and limits are those of release 1.2.

The closing build is not one uninterrupted run. It started at 94e2dbf and stopped in ``views``, because the
macro map counted the spare flops as unchained scan flops. Commit b242a08 mended that and the abstract of a
placed stage, neither of which is an input of a layout stage, and the build ran again in the same clone. Every
flow stage was kept by its stamp, and both sign-off runs, the views and every check ran again to the end. CI
passed at b242a08 with 8 of 8 steps.


Release 1.4
-----------

Release 1.4 adds CONTROL bit 1, ``zoom_off``, which stops the zoom view of a channel from taking triggers
(specification, Configuration sets and Trigger acceptance). The change is made on the routed release 1.3
partition in spare cells and metal alone. Three spare flops hold the bit in the shadow, committed and active
sets, and a spare NOR2 and INV hold the zoom view's trigger term off. No cell is added, removed, moved or
resized, and 22 nets are routed again (runs/r29_zoom_off_eco.rst). The top's own layout is that of release
1.3, with the changed partition merged into its GDS. The RTL, model and bench stayed at release 1.3 in rtl/,
model/ and tb/, and the change was kept as patches in eco/zoom_off/ that make applied to a copy
(build/zoom_off/src). ``make`` therefore built the databases of release 1.3 first.

.. list-table:: Spares used by release 1.4 in every ``rast_channel`` copy
   :header-rows: 1

   * - Island
     - Cell
     - Use
   * - 54
     - ``spare_54_sdfrbpq_1_0``
     - CONTROL ``zoom_off``, shadow set
   * - 53
     - ``spare_53_sdfrbpq_1_0``
     - CONTROL ``zoom_off``, committed set
   * - 49
     - ``spare_49_sdfrbpq_1_0``
     - CONTROL ``zoom_off``, active set
   * - 49
     - ``spare_49_nor2_1_0``, ``spare_49_inv_1_0``
     - the zoom view's trigger term held off while ``zoom_off`` is 1

These are 5 of the partition's 928 spare cells. The 923 left include 55 of the 58 partition islands with the
whole mix, and all 432 cells of the top's 27 islands are free. The three new flops are on the partition's scan
chains, which are 471 to 474 flops long.

The closing build ran once, uninterrupted, in a fresh clone of c7e2f96 from 07:25 to 09:19 UTC on 2026-12-24
(1 h 53 min). It built and signed off release 1.3, applied the patches, ran the ECO on the partition's hand-off
database, and signed off both ECO configurations. The frozen tables and the ECO goals passed, and every
project check passed on the ECO netlists. The commits after c7e2f96, up to e79db81, add only records,
documents, the sign-off rows that ``--record`` wrote, and the generated copies doc/macro_map.inc and
doc/spare_islands.inc of that build. CI (``bash .ci/run``) passed at c7e2f96 and again at a3e6788, the commit
of the records, each in a fresh clone with an empty HOME, with 9 passed and 0 failed.

The table below gives both releases from that build. The flat figures of release 1.3 are those of
runs/r27_closing_build.rst. Slacks are given slow / typical / fast, the worst of the three modes.

.. list-table:: Targets of releases 1.3 and 1.4, closing build of release 1.4
   :header-rows: 1
   :widths: 22 22 26 30

   * - Target
     - Required
     - Release 1.3
     - Release 1.4
   * - power on the workload, typical corner (``power_mw``)
     - at most 42.0 (partition), 188.0 (whole design)
     - 39.676 and 176.379
     - 39.677 and 176.382, the partition 50.07 with the tied SRAM enables (an estimate on release 1.3,
       integration notes, Power)
   * - clock network power (``clock_power_mw``)
     - at most 10.5 (partition), 6.5 (top)
     - 9.803 and 5.744
     - 9.804 and 5.744
   * - metal ECO cells added, removed, moved, resized, and nets rerouted
     - 0, and at most 30 (partition), 0 (top)
     - no metal ECO
     - 0, 0, 0, 0, and 22 (partition), 0 (top)
   * - metal ECO frozen tables
     - no change
     - no metal ECO
     - 0 changes in the partition's base layers, placement, pins, pin order, outline and ports, and in these,
       the netlist, the clock tree and every layer of the top
   * - testbench on RTL
     - all pass
     - 12 runs pass
     - 12 runs pass on the patched RTL and bench, with the 4 ``zoom_off`` tests appended to them. The
       unpatched locked bench passed on the patched RTL in the development run that wrote the patches.
   * - columns per cycle, dropped samples, readout cycles, BIST cycles
     - 2.0, 0, 8,192, at most 11,000
     - 2.0, 0, 8,192, 10,263
     - 2.0, 0, 8,192, 10,263 on RTL and on the routed netlists
   * - coverage and mutants
     - 90%, and 85% of 30 and 70% of 20
     - partition 93.3% and 80%, top 90% and 90%
     - partition 90% and 85%, top 90% and 95%, partition lines 98.5% and branches 98.1%
   * - setup, each level, sign-off (ns)
     - no violation
     - partition +0.207 / +1.558 / +2.291, top +0.259 / +1.772 / +2.650
     - the same
   * - hold, each level, sign-off (ns)
     - no violation
     - partition +0.267 / +0.175 / +0.099, top +0.446 / +0.263 / +0.150
     - partition +0.267 / +0.145 / +0.064, top +0.446 / +0.263 / +0.150
   * - flat timing across both levels (ns)
     - no violation
     - setup +0.071 / +1.612 / +2.515, hold +0.263 / +0.152 / +0.072
     - setup +0.076 / +1.611 / +2.516, hold +0.234 / +0.113 / +0.039
   * - clock insertion and skew across both levels
     - 5.1 ns and 0.6 ns
     - 3.903 and 0.515 ns (slow)
     - 3.903 and 0.515 ns (slow), skew 0.353 ns typical and 0.258 ns fast
   * - spine registers against partition registers, flat check
     - 0.15 ns
     - 0.065 / 0.078 / 0.067 ns
     - 0.065 / 0.078 / 0.067 ns
   * - partition views' clock tree paths against an OpenSTA session
     - within 20 ps at each corner
     - 0.000 ns at each corner
     - 0.000 ns at each corner, written mean within 1 ps
   * - spare reach, every register to a full island
     - 150 um
     - 137.7 um (partition), 138.2 um (top)
     - 138.8 um (partition), 138.2 um (top)
   * - hold buffers
     - under 10% of cell area
     - 5.80% partition, 0.41% top, 5.26% design
     - the same
   * - scan chains
     - at most 500 flops, within 10%, shift through all
     - 44 chains of 471 to 493 flops
     - 44 chains of 471 to 493 flops, partition chains 471 to 474
   * - outlines (``die_area_um2``)
     - at most 2,890,000 and 13,180,000 um2
     - 2,883,125 and 13,174,300
     - unchanged
   * - IR drop
     - 1.5% per level
     - 0.038% and 0.074%
     - 0.038% and 0.074%
   * - DRC, LVS, antenna
     - clean
     - clean at both levels, strict antenna deck clean
     - clean at both levels, strict antenna deck without a marker on either ECO GDS
   * - four-state check, floorplan check
     - pass
     - pass
     - pass on the patched RTL and the ECO databases
   * - hand-off views
     - built by make
     - built
     - built by ``make views`` from the ECO databases

Several properties of release 1.4 come from the ECO itself:

* The new scan path from ``u_window/g_view[0].even_position[23]`` into the SCD pin of
  ``spare_54_sdfrbpq_1_0`` is the worst hold path of the partition and of the flat check at the fast corner
  (+0.064 ns in sign-off, +0.039 ns in the flat check). No spare buffer was spent on it, since it does not
  miss.
* The partition's clock skew in sign-off rose from 0.171 to 0.210 ns. Which sink pair sets it was not traced.
* ``power-breakdown`` and ``power-corners`` read the release 1.3 sign-off run of the partition. The ECO
  changed the partition's power by 0.001 mW in sign-off.
* ``make mutant-proofs`` read rtl/, which stayed at release 1.3. The proofs that read the patched files (p98,
  p0k and p32) passed on the patched RTL in a development run only. The reason for top survivor 107 was
  written for release 1.3's expression, before the patch added the ``zoom_off`` term to it.
* The flow and sign-off read the flow platform's standard-cell Liberty (revision 0.1.3), and the flat check
  the PDK's (0.1.4), as in earlier releases (runs/r14_port_reference.rst). On the ECO's views the boundary
  differences and their library part equal those of release 1.3 (runs/r28_boundary_split.rst), so the
  margin on partition arcs of the integration notes stands.


Release 1.5
-----------

Release 1.5 is signed off at 39103d5 by its closing build (runs/r32_closing_build.rst): ``SIGNOFF PASS`` on
both levels and with ``--release``, every project check passing. The partition's clock network misses its
10.5 mW budget by 0.026 mW, which is open (runs/r31_liberty_rebuild.rst).

CONTROL ``zoom_off`` is part of the RTL (870adb5). rtl/channel_config.sv holds the shadow, committed and
active ``zoom_off`` registers beside the settings structure, and rtl/window_control.sv gates the zoom view's
trigger acceptance by ``enable && !zoom_off``. The flow therefore places the three registers and stitches
them by the normal scan step, so they take no spare. The patches in eco/zoom_off/, the
``zoom_off`` make stages and scripts, and the two ``zoom_off`` sign-off configurations are removed. The
released layout of each level is again its second ECO round (``eco2``) built from the RTL, which the views,
the checks, the strict antenna deck, the hand-off SDCs, the netlist bench and the power scripts read. The
testbench and model are those of release 1.4, and the netlist bench runs ``bist``, ``workload``,
``status_clear`` and the four ``zoom_off`` tests. CI has eight steps, since the step of the partition's
``zoom_off`` configuration is removed. The metal-only ECO method stays in flow/common/metal_eco.tcl, with the
spare choice rule of runs/r29_zoom_off_eco.rst, as the block's method for its next metal ECO.

Every stage reads one standard-cell Liberty, the PDK's revision 0.1.4 (e2520d2). Before, the flow and
sign-off read the flow platform's revision 0.1.3 and the flat check 0.1.4. The stages and files are listed in
the integration notes, section Standard-cell Liberty.

Both levels were rebuilt from that RTL on that Liberty with the release 1.3 floorplans, grids, clock scripts,
spare islands and ECO rounds. The partition's ECO rounds now repair antennas against limits lowered by 10%, as
the top's do (39103d5), and the top's rounds stop if the spine's delay stages change. The margin on partition
arcs was derived again on the new views (0.20 / 0.15 / 0.10 ns on setup, 0.20 / 0.15 / 0.15 ns on hold), and
the kit's extra DRC rules stay outside the sign-off configurations, run by ``make drc-extra``.


Release 1.6
-----------

Release 1.6 is the 9.0 ns grade (111.1 MHz in ``func`` and ``bist``, ``shift`` at 40 ns) with the same outline,
floorplan, partitioning, memories and ports. It is signed off at 9b55547 by its closing build
(runs/r35_closing_build.rst): ``SIGNOFF PASS`` on both levels at 9.0 ns and with ``--release``, both power goals
met (44.368 of 46.6 mW, 198.284 of 208.8 mW), every project check passing. The period is set once, in
constraints/grade.sdc.

Release 1.5 timed at 9.0 ns failed on two classes (runs/r33_grade_9ns.rst). ``ro_ready`` now selects between two
register-only next values ahead of each register that it controls, and ``cmd_valid`` and ``cmd_last`` enter only
``cmd_ready``'s last gate (4969707), with no register added and the equivalence with release 1.5 proved by
``make rtl-equiv``. The partition's BIST inputs take half the period on each side (11e1ddf). The partition's
clock tree puts buffers every 250 um and leaves out the tree builder's long-wire repair of the ``clk`` port
(b492953), which removes the repeater and 88 ``buf_16`` of release 1.5 (runs/r34_grade_rebuild.rst). The unit
power budgets are release 1.5's scaled by 46.6 / 42.0. The top's clock network and ``acq_input`` miss theirs,
which is open. The hold margins on partition arcs are derived again from a path-by-path reading (0.30 / 0.20 /
0.15 ns).


Release 1.7
-----------

Release 1.7 is the hand-off release at the 9.0 ns grade, with the RTL, the limits, the lock and every target of
release 1.6. It is signed off at 38ac571 by its closing build (runs/r40_closing_build.rst): ``SIGNOFF PASS`` on
both levels and with ``--release``, both power goals met (44.237 of 46.6 mW, 196.987 of 208.8 mW), every
project check passing. Only scripts, documents and records changed.

The top's spine tree is built over the spine alone. Release 1.6's placement left 71 registers in the corridor
beside the spine, which widened the tree builder's H-tree, added a buffer level and 77 dummy loads, and hung
four registers one stage early. Those registers now get leaf buffers of their own after the tree, and the top's
clock network drew 6.680 mW against 7.21 mW with 0.128 ns of skew, against 7.425 mW and 0.232 ns
(runs/r36_top_clock_tree.rst). The partition's tree keeps the tree builder's repeater on the ``clk`` port's net,
which release 1.6 had removed. Without it the tree stage's estimate set the two tree roots 0.28 ns apart, and
hold cells took 7.21% of the cell area against 5.50% now (runs/r37_hold_cells.rst). ``acq_input``'s budget is
release 1.5's figure scaled to 9.0 ns, 2.72 mW, taken from the design's margin, because its earlier budget did
not hold the corridor repeaters that the power breakdown counts in it (runs/r38_acq_input_power.rst). The
margins on partition arcs are read path by path for setup as well as hold, and the setup margins become 0.40 /
0.25 / 0.15 ns (runs/r39_boundary_setup.rst). The ECO rounds' incremental global route names its congestion
report, which release 1.6 wrote into the checkout's root.

After the closing build, commits on release 1.7 add no change to its layout: ``make boundary-paths`` reads
``bist`` too and judges each corner against the margins on partition arcs, and ``make signoff`` runs it;
``make density`` runs the kit's density deck (the block draws no fill, and only minimum-density rules have
markers); the partition's own-level registers get a power budget row of 0.39 mW from the margin; and the top's
extra DRC rules were run again (runs/r41_open_items.rst to runs/r43_density.rst).


Release 1.8
-----------

Release 1.8 mends a readout of 8,193 cycles and the reason of the ``rst_n`` exceptions in scan test, with the
grade, limits and targets of release 1.7, in one new layout of both levels from RTL. The readout buffer sends a
channel's first beat only once words 0 and 1 are in the slots of all four banks, so a readout takes 8,192
cycles with ``ro_ready`` high at every phase of a view drawing at 16.0 (the locked bench's ``readout_drawing``
run). In ``shift`` the test protocol changes ``rst_n`` only while ``clk`` is stopped, 20 ns from either edge,
which the constraints give as the reason of its exceptions and the integration notes as a window for the
tester. The locked testbench and model of this release count a queued start at the trigger's own sample as
begun, as the design does.

Its closing build at ff65c1e (runs/r44_closing_build.rst) signed off both levels, with ``--release`` too, but
``make signoff`` stopped in ``make boundary-paths``: the slow hold and fast setup differences on partition arcs
exceeded release 1.7's margins. Those margins were derived again by their written rule at 8e0c68b (0.35 ns slow
hold, 0.20 ns fast setup), and the remaining steps of ``make signoff`` and the margin judgement were run on the
same build. A second closing build at 9cabfe1, whose flow, RTL and constraints equal ff65c1e's, gave identical
routed databases and ended with exit status 0, and 9cabfe1 is the commit to rebuild the release from.

