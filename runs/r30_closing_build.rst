Release 1.4 closing build
=========================

``make -j2 signoff FLOW_CORES=8`` ran once, uninterrupted, in a fresh clone of c7e2f96 with build/ a link to
an empty folder and the locked files copied in (``git status`` was clean after the copy, so the locked files
equal the committed ones, and ``lock`` was compared). It started at 2026-12-24 07:25:27 UTC and ended at
09:18:45 UTC with exit status 0, 1 h 53 min. In that one run it built release 1.3 (both levels through their
two ECO rounds, sign-off's extractions and the abstracts), signed off both levels of release 1.3, applied the
``zoom_off`` patches, ran the metal-only ECO on the partition's hand-off database, merged the changed partition
into the top's GDS, signed off both ECO configurations with ``--record``, ran the strict antenna deck on both
hand-off GDS files, wrote the hand-off views and resolved SDCs, and ran ``make checks``, the boundary
comparison, the mode proofs, the four-state check on the patched RTL, the netlist bench with the four new
tests, ``power-breakdown`` and ``power-corners``.

An earlier attempt of this build, at d79f7c6, was stopped when its machine was restarted during the top's
sign-off runs. It gave no verdict, and nothing below comes from it.

After the build, in the same clone: ``signoff run --release`` on both ECO configurations, each with its own
``--out``, ``make checks-bad-input``, ``make power-breakdown-bad-input`` and ``make pictures`` (the committed
pictures were written again byte for byte). The generated doc/macro_map.inc and doc/spare_islands.inc and the
rows that ``--record`` wrote to runs/signoff.csv were copied from this clone.

Sign-off
--------

In the order in which they ended::

    SIGNOFF PASS rast_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rast_channel_zoom_off: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS aflao_rast_zoom_off: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS aflao_rast: 30 passed; not applicable: frozen, rebuilt, faults, record

With ``--release``::

    SIGNOFF PASS rast_channel_zoom_off: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS aflao_rast_zoom_off: 32 passed; not applicable: rebuilt, faults

Both power goals hold on both configurations (39.677 of 42.0 mW, 176.382 of 188.0 mW).

Frozen tables and ECO goals
---------------------------

``rast_channel_zoom_off`` compares the ECO database with the release 1.3 partition's ``eco2`` database::

    pass base_layers 0 changes    pass placement 0 changes    pass pins 0 changes
    pass pin_order 0 changes      pass outline 0 changes      pass ports 0 changes
    pass cells_added 0 (at most 0)     pass cells_removed 0 (at most 0)
    pass cells_moved 0 (at most 0)     pass cells_resized 0 (at most 0)
    pass nets_rerouted 22 (at most 30)

``aflao_rast_zoom_off`` compares the top's layout with the release 1.3 top's ``eco2`` DEF: ``ports``,
``netlist``, ``clock_tree``, ``placement``, ``base_layers``, ``pins``, ``pin_order``, ``outline`` and every layer
from Metal1 to TopMetal2 with its vias, 0 changes each, and ``nets_rerouted 0 (at most 0)``.

The ECO
-------

The route stage logged the same choice as the third development version of runs/r29_zoom_off_eco.rst::

    zoom_off: spare_54_sdfrbpq_1_0 beside u_config/shadow_enable$_DFF_PN0_
    zoom_off: spare_53_sdfrbpq_1_0 beside u_config/committed\[112\]$_DFF_PN0_
    zoom_off: spare_49_sdfrbpq_1_0 beside u_config/enable$_DFF_PN0_
    zoom_off: spare_49_nor2_1_0 and spare_49_inv_1_0 into u_window/_4914_
    zoom_off: spare_54_sdfrbpq_1_0 ahead of u_window/g_view\[0\].window_index\[5\]$_SDFF_PP0_ on the scan chain
    zoom_off: spare_53_sdfrbpq_1_0 ahead of u_window/g_view\[0\].end2\[8\]$_DFF_P_ on the scan chain
    zoom_off: spare_49_sdfrbpq_1_0 ahead of u_interpolator/value6\[1\]\[6\]$_SDFF_PN0_ on the scan chain
    zoom_off: 22 nets changed, 0 released
    zoom_off: 22 nets routed and spliced in 66 s

Spares used: three ``sg13g2_sdfrbpq_1`` (islands 54, 53 and 49), one ``sg13g2_nor2_1`` and one ``sg13g2_inv_1``
(island 49), five of the partition's 928 spare cells. Left: 923 in the partition, 55 of its 58 islands with
all ten kinds free, and all 432 of the top's 27 islands. The top uses no spare.

Timing and power before and after
---------------------------------

Worst slack over the three modes at each corner (ns), from each run's report:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - slow 1.3 / 1.4
     - typical 1.3 / 1.4
     - fast 1.3 / 1.4
   * - ``rast_channel`` sign-off
     - setup
     - +0.207 / +0.207
     - +1.558 / +1.558
     - +2.291 / +2.291
   * -
     - hold
     - +0.267 / +0.267
     - +0.175 / +0.145
     - +0.099 / +0.064
   * - ``aflao_rast`` sign-off
     - setup
     - +0.259 / +0.259
     - +1.772 / +1.772
     - +2.650 / +2.650
   * -
     - hold
     - +0.446 / +0.446
     - +0.263 / +0.263
     - +0.150 / +0.150
   * - flat check across both levels
     - setup
     - +0.071 / +0.076
     - +1.612 / +1.611
     - +2.515 / +2.516
   * -
     - hold
     - +0.263 / +0.234
     - +0.152 / +0.113
     - +0.072 / +0.039

The 1.3 figures of the partition and top sign-off are this build's own release 1.3 runs; the flat figures of
1.3 are those of runs/r27_closing_build.rst, which a run of the flat check on this build's release 1.3
netlists gave again at the slow corner in ``func`` (+0.071 / +0.263). The partition's setup slack moved from
0.206919 to 0.206716 ns. Every hold figure that fell is the new scan path from
``u_window/g_view[0].even_position[23]`` into the SCD pin of ``spare_54_sdfrbpq_1_0``, whose clock comes late
from the CONTROL shadow gate: in sign-off it binds in ``shift`` at the typical and fast corners, and the flat
check, which times the hold check on SCD in every mode, finds it worst in all four copies at every corner. No
miss was found, so no spare buffer was spent on it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rast_channel`` 1.3
     - ``rast_channel_zoom_off``
     - ``aflao_rast`` 1.3
     - ``aflao_rast_zoom_off``
   * - ``power_mw``
     - 39.676
     - 39.677
     - 176.379
     - 176.382
   * - ``clock_power_mw``
     - 9.803
     - 9.804
     - 5.744
     - 5.744
   * - ``clock_latency_ns`` / ``clock_skew_ns`` / ``port_skew_ns``
     - 1.994 / 0.171 / 0.103
     - 1.994 / 0.210 / 0.107
     - 3.363 / 0.201 / 0.165
     - 3.363 / 0.201 / 0.165
   * - wire length (um) / vias
     - 1,547,282 / 213,022
     - 1,549,614 / 213,082
     - 1,579,560 / 95,064
     - 1,579,560 / 95,064
   * - mutants, all / control
     - 93.3% / 80%
     - 90% / 85%
     - 90% / 90%
     - 90% / 95%

The partition's clock skew rose from 0.171 to 0.210 ns. The three new flops are the only new clock sinks, each
on the clock net of the register that it joins; which sink pair sets the new figure was not traced. The views' clock files are those of release 1.3 at the extremes (1.4866 and 2.0595
ns at the slow corner); the mean moved within 0.1 ps (1.7772 ns).

Project checks
--------------

``checks: 0 failed``, on the ECO netlists of both levels:

* flat timing as above, latest sink 3.903 / 2.535 / 1.793 ns and skew 0.515 / 0.353 / 0.258 ns, spine share
  0.065 / 0.078 / 0.067 ns (slow / typical / fast);
* ``view_clock`` at every corner equal to the OpenSTA session to the picosecond (4,735 sinks);
* hold buffers 5.80% (partition), 0.41% (top), 5.26% (design);
* scan report: 10 partition chains of 471 to 474 flops (4,719 flops), 44 chains of 471 to 493 over the design;
  scan shift through all chains of both levels;
* floorplan check at both levels::

    PASS  spare islands                58 islands, 55 with all 10 kinds free, 5 spare cells in use, incomplete: 49 53 54
    PASS  spare reach                  farthest of 4719 registers 138.8 um from a full island (u_window/g_view\[0\].start1\[5\]$_DFF_P_), limit 150
    PASS  spare reach                  farthest of 1969 registers 138.2 um from a full island (u_command_decoder/word_data\[30\]$_DFF_P_), limit 150

The mode proofs (2 of 2), the four-state check (``func`` and ``bist``, 1,489 cycles each) and the netlist bench
(``bist``, ``workload``, ``status_clear``, ``zoom_off_sustained``, ``zoom_off_commit``, ``zoom_off_reset`` and
``zoom_off_control``) passed. ``make checks-bad-input``: ``0 cases did not fail as required``, nine cases;
``make power-breakdown-bad-input`` failed on its truncated input as required. ``power-corners`` gave the
partition 31.642 / 39.657 / 49.827 mW (SRAM 10.871 / 14.066 / 18.485 mW). ``power-breakdown`` and
``power-corners`` read the release 1.3 sign-off run of the partition, not the ECO's.

Mutant survivors on the patched RTL
-----------------------------------

The partition configuration caught 27 of 30 general mutants (6, 21 and 31 proved equivalent by the command)
and 17 of 20 control mutants; the top caught 27 of 30 (19 equivalent, 15 set aside by the command) and 19 of
20. Survivors, matched by their change text to runs/r23_mutant_survivors.rst:

* partition 28, the ``ready_same`` bypass (release 1.3's 29, proof p29); 29, ``partner == '0`` (1.3's 30,
  proof p31); 32, ``ratio_triple[25]`` of the main view stuck at 0 (new in this draw, proof p32); 97
  (``!op_clear``, p97); 98 (``idle_held_count`` not reset, p98); 106 (``return_slot`` not reset, 1.3's 105,
  p105);
* top 0 (start queue address bit, p0k); 9 and 18 (overflow, by the reason of p110); 107 (``!commit_pending``
  in the zoom view's ``candidate``, 1.3's 106, by the reason that the decision lies in the free window of a
  COMMIT).

The patch changes ``channel_config``, ``window_control`` and ``rast_channel``. The proofs that read those files
(p98, p0k with p0k_cover, p32) were run again, with their bad-input variants, in a development copy of the
proof cases on this build's patched RTL: ``MUTANT PROOFS PASS 7 of 7`` (p98 PASS, p98_bad FAIL at step 2, p0k
PASS, p0k_bad FAIL at step 1, p0k_cover PASS, p32 PASS, p32_bad FAIL at step 6), each patch applying to the
patched file. ``make mutant-proofs`` itself reads rtl/, which stays at release 1.3. The reason for top 107 was
written for release 1.3's ``candidate``; the patch adds the ``zoom_off`` term to the view's enable in the same
expression, and that reason was not written again for it.

Sign-off against the flat check at the partition pins
-----------------------------------------------------

``make boundary-compare`` on the ECO's views (build/boundary/compare.txt) gives every optimistic difference of
runs/r27_closing_build.rst to the picosecond: into, hold -0.280 / -0.180 / -0.135 ns and out of, setup
-0.222 / -0.150 / -0.110 ns (slow / typical / fast), and -0.199 ns into, hold in ``shift`` at the slow corner.
Two pessimistic columns moved. Sign-off's worst setup slack into the partitions in ``func`` and ``bist`` fell
from 2.114 to 1.900 ns at the slow corner (6.879 to 6.848 fast): it is the view's ``rst_n`` arc, the recovery
of every partition register through the test bypass, which now includes the three new flops on the reset tree.
The flat check's ``rst_n`` bound in ``shift`` fell from 11.657 to 11.062 ns at the slow corner for the same
reason.

For the split by cause, the flat check ran as a development run on the ECO's netlists and extractions with the
flow platform's Liberty copy (``FLAT_STDCELL_LIBERTY``, seven sessions, all ``result=PASS``, outputs under
build/boundary_split_eco/, not committed). The library's part (flat on the kit's copy minus flat on the
platform's) and the rest (flat on the platform's copy minus sign-off) equal those of
runs/r28_boundary_split.rst in every column but the two reset columns above:

.. list-table:: Optimistic differences on the ECO's views (ns), library's part + rest
   :header-rows: 1

   * - group
     - slow
     - typical
     - fast
   * - into, hold
     - -0.065 + -0.215
     - -0.049 + -0.131
     - -0.039 + -0.096
   * - out of, setup
     - -0.201 + -0.021
     - -0.136 + -0.014
     - -0.099 + -0.011
   * - into, hold, ``shift``
     - -0.059 + -0.139
     -
     - -0.035 + -0.059

The paths were not read again on the ECO's views, so the split of the rest into the underated clock tree, the
underated data path and the choice of worst path is that of runs/r28_boundary_split.rst, which these equal
figures do not contradict. The margin in doc/integration.rst (0.30 / 0.20 / 0.15 ns) covers them.

Not checked
-----------

The kit's extra DRC decks, density and pad-fed IR drop were not run, as in earlier releases. The new flops'
timing was read at the worst path of each mode and corner only. The boundary paths were not read one by one on
the ECO's views. ``make checks-bad-input`` ran on this build's outputs, not on a layout made worse on purpose
for the ECO.
