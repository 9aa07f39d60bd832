Release 1.7 closing build
=========================

``make -j2 signoff FLOW_CORES=8`` ran once, uninterrupted, in a fresh clone of 38ac571 with build/ a link to an
empty folder and the locked files copied in (``git status`` was clean after the copy). It started at 2026-12-25
03:47:01 UTC and ended at 06:03:40 UTC with exit status 0, 2 h 17 min. In that run it synthesized both levels at
the 9.0 ns grade, built them through their two ECO rounds, wrote sign-off's extractions, the views and the
hand-off, signed off both levels with ``--record``, ran the strict antenna deck on both GDS files, and ran
``make checks``, the boundary comparison, the mode proofs, the four-state check, the netlist bench,
``power-breakdown``, ``power-corners`` and ``unit-power``. After it, ``git status`` in the clone showed only
runs/signoff.csv, which ``--record`` writes, and that file was copied from the clone. No other file appeared in
the clone's root.

After the build, in the same clone: ``signoff run --release`` on both levels, each with its own ``--out``, and
``signoff lock``. From the working checkout at a later commit, whose flow and constraints equal 38ac571's, on this
build's folders: ``make boundary-paths``, the bad inputs and ``make pictures``. The kit's extra DRC rules ran on
each level's final GDS once that level's sign-off run had ended (below).

Sign-off
--------

::

    SIGNOFF PASS rast_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aflao_rast: 30 passed; not applicable: frozen, rebuilt, faults, record
    LOCK PASS

With ``--release``, each in its own ``--out``::

    SIGNOFF PASS rast_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aflao_rast: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``--release`` run notes that the kit's extra rules were not run in it, since the release has over
10,000 cells, and that density was not checked.

Worst slack of the three modes (ns), and power on the workload at the typical corner (mW):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (r35)
     - release 1.7
   * - partition setup, slow / typical / fast
     - +0.118 / +1.389 / +2.026
     - +0.151 / +1.425 / +2.052
   * - partition hold
     - +0.311 / +0.187 / +0.076
     - +0.328 / +0.191 / +0.088
   * - top setup
     - +0.169 / +1.300 / +1.926
     - +0.122 / +1.259 / +1.902
   * - top hold
     - +0.451 / +0.265 / +0.150
     - +0.448 / +0.265 / +0.150
   * - ``power_mw``, partition and design (goals 46.6 and 208.8)
     - 44.368, 198.284
     - 44.237, 196.987
   * - ``clock_power_mw``, partition and top (budgets 11.65 and 7.21)
     - 11.095, 7.425
     - 11.106, 6.680
   * - top's own skew (``clock_skew_ns``), insertion (``clock_latency_ns``)
     - 0.232, 3.388
     - 0.128, 3.394
   * - partition skew, insertion
     - 0.159, 1.925
     - 0.174, 1.866
   * - IR drop, partition and top
     - 0.046%, 0.098%
     - 0.046%, 0.097%
   * - mutants, partition and top (all, control)
     - 90% and 85%, 90% and 90%
     - the same, with the same survivors

The top's spine tree (runs/r36_top_clock_tree.rst) came out as in the trial: the builder left 70 corridor
registers off the tap, its region was 13.8 units wide, it made 369 buffers with a path depth of 10 and 19 dummy
loads (18 ``sg13g2_buf_16`` and one ``sg13g2_inv_4``), and the spine took four delay stages, offset -0.024 ns slow
and -0.029 ns fast. Release 1.6's database holds 106 dummy loads (27 ``buf_16``, 11 ``buf_8``, 68 inverters), as
the builder's own line says. The 97 that release 1.6's record gave could not be reproduced from its database.

The partition's tree kept its port repeater (``RSZ-0048 Inserted 1 buffers in 1 nets``), and its hold cells
came back to release 1.5's share (runs/r37_hold_cells.rst):

.. list-table:: Partition hold cells by class (check ``hold_cells_by_class``), cells and share of cell area
   :header-rows: 1

   * - class
     - release 1.5
     - release 1.6
     - release 1.7
   * - BIST inputs
     - 80
     - 75
     - 73
   * - scan pins and ports
     - 846
     - 1,262
     - 875
   * - other input ports
     - 196
     - 195
     - 193
   * - macro pins
     - 690
     - 831
     - 686
   * - output ports
     - 0
     - 1
     - 1
   * - register to register
     - 110
     - 253
     - 132
   * - total
     - 1,922 (5.36%)
     - 2,617 (7.21%)
     - 1,960 (5.50%)

``acq_input`` drew 2.559 mW against its budget of 2.72 mW (runs/r38_acq_input_power.rst). From the power
breakdown of each level: the partition's SRAMs 15.634 (15.64), window registers 4.660 (4.77), bank pipeline
registers 5.335 (5.55), gated datapath registers 3.072 (3.55), readout buffer registers 1.209 (1.66), arbiter
registers 0.802 (0.89), collar, configuration and reset registers 0.110 (0.22), logic and delay cells 1.920
(2.11); the top's ``readout_engine`` 6.852 (6.99) and ``command_decoder`` 1.637 (1.66). The partition's own-level
registers (0.389 mW) and the top's row of BIST, test control, repeaters and port buffers were not set against
their budget rows here.

Project checks
--------------

``make checks``: 0 failed. Flat timing, worst of the modes (ns)::

    setup  +0.100 / +1.222 / +1.875      release 1.6 +0.131 / +1.266 / +1.892
    hold   +0.328 / +0.191 / +0.095      release 1.6 +0.339 / +0.187 / +0.094
    insertion 3.786 ns (slow), skew 0.271 / 0.181 / 0.136 ns, spine share 0.027 / 0.042 / 0.035 ns

The top's own registers spread 0.135 ns in the flat check at the slow corner against 0.247 ns in release 1.6.
The views' clock tree paths equal OpenSTA's at each corner. Hold buffers are 5.50% of the partition's cell
area, 1.17% of the top's and 5.06% of the design's. The chains (10 of 472 to 473 flops and 44 of 472 to 493)
shift through on the routed netlists, and the floorplan check passes with 55 and 29 complete spare islands
(reach 137.7 and 138.8 um). The netlist bench passes (``bist``, ``workload``, ``status_clear`` and the four
``zoom_off`` tests), the four-state check and the mode proofs pass, and the strict antenna deck has no marker on
either level. The boundary comparison lists 14 differences over 50 ps, the largest on paths into the
partitions, which the margins on partition arcs cover (below).

``make boundary-paths`` on this build's folders (``func``, three corners, every session reproducing the
comparison's and the flat check's slacks) gives the largest difference, flat minus sign-off, per direction:

.. list-table::
   :header-rows: 1

   * - reading
     - slow
     - typical
     - fast
     - margin (slow / typical / fast)
   * - setup into the partitions (``rd_credit``)
     - -0.389
     - -0.227
     - -0.139
     - 0.40 / 0.25 / 0.15
   * - hold into the partitions
     - -0.257 (``mbist_a_addr``)
     - -0.152 (``mbist_a_addr``)
     - -0.090 (``cfg_we``)
     - 0.30 / 0.20 / 0.15
   * - setup out of the partitions (``rd_valid``)
     - -0.049
     - -0.041
     - -0.036
     - 0.40 / 0.25 / 0.15

Every difference lies inside the margins of the integration notes, derived on release 1.6
(runs/r39_boundary_setup.rst). The boundary comparison gives -0.033 / -0.022 / -0.025 ns on hold out of the
partitions.

The kit's extra DRC rules
-------------------------

``make drc-extra-rast_channel`` and ``make drc-extra-aflao_rast`` (``DRC_EXTRA_JOBS=2``, each with its own
``--out``) ran on this build's final GDS files. Each was started by a watcher once its level's GDS existed and its
level's sign-off run had ended (partition 04:50:16, 23 s after its sign-off; top 05:31:16, 38 s after its
sign-off), so that the flow and sign-off threads and the rules' threads never added up to more than the
machine's 15 cores: the top's flow (8) beside the partition's rules (3, then 1), then ``make checks`` (4 at a
time) beside both, and after the build the two ``--release`` runs (4 each) and the boundary reading (4). The
build's own thread count was left at 8.

.. list-table:: Extra rules on release 1.7, markers and run time
   :header-rows: 1

   * - deck
     - ``rast_channel``
     - ``aflao_rast`` (partitions merged)
   * - wells (2 threads)
     - 0 markers, 246 s
     - 0 markers, 583 s
   * - front end (2 threads)
     - 0 markers, 252 s
     - 0 markers, 178 s
   * - back end (2 threads)
     - 0 markers, 205 s
     - 0 markers, 139 s
   * - maximal deck (one thread, the sign-off command's setting)
     - 0 markers in 272 rules, 11,531 s (from 04:52:35)
     - not ended at landing (started 05:37:40; 3 h 3 min and 182 CPU min at 08:40; how far it had got is not
       known, see below); run again in runs/r42_top_extra_rules.rst, not ended there either

The partition's run ended at 08:04:51 with exit status 0, 3 h 14 min 35 s from its start, 12,440 s of user CPU
time (``/usr/bin/time -v``), and 6.1 GB at most::

    PASS  drc          3 of 3 items passed, 11673 s
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 11531.27 seconds

So ``rast_channel``'s extra rules are judged for the first time, with no marker. The top's maximal deck had not ended when this session landed: at 08:40 it had run 3 h 3 min on one thread
(182 CPU minutes, 3.9 GB). The Ruby interpreter's current line, read with gdb (``rb_sourceline``), was 2751, which
this record first took for a line of the deck (the ``Seal.c1.Via3`` rule, 82 of 272 rule outputs left). It is not:
the next session read the same 2751 five seconds into a fresh run of the deck, and a Ruby backtrace shows it to
be line 2751 of KLayout's own ``_drc_engine.rb`` (``_tcmd``, where every timed command runs). How far the run had
got is therefore not known (runs/r42_top_extra_rules.rst). The partition needed 3 h 12 min for the whole deck. The top's extra rules are therefore not judged. The run ends with this session's
stop; the next session starts it first, on this build's GDS, which is kept with the build folder.

On release 1.6's GDS the maximal deck had not ended on either level when that session stopped. Run again on that
GDS at the start of this session (one thread each, with the deck's log written to a file), both runs were still
deriving layers at deck line 1993 (``Abut_PWell_Tie_NAct = NAct.ext_interacting(Abut_PWell_Tie)``, ahead of the
deck's first rule, read from a Ruby backtrace taken with gdb) after 116 CPU minutes. They were stopped when the
release 1.7 runs began, so release 1.6's maximal deck stays unjudged.

Bad inputs
----------

Every bad input failed as required, run from the working checkout on this build's folders:
``make checks-bad-input`` (0 cases did not fail as required, with the new ``hold_cells_by_class_unclassed``),
``power-breakdown-bad-input``, ``four-state-bad-input`` (``func`` and ``bist`` fail on the patched RTL),
``mutant-proofs-bad-input``, ``unit-power-bad-input`` and ``boundary-paths-bad-input``::

    bad input hold_cells_by_class_unclassed: failed as expected (1 s): hold_cells_by_class: FAIL (1 hold cells without a class, first hold2)
    bad input unit_power_registers_only: failed as expected: unit_power: FAIL the categories of u_acq_input add up to 2.5592 mW, the power breakdown gives 1.834 mW
    bad input boundary_paths_data_check: failed as expected: ... check=setup direction=into result=FAIL reason=unread_path
