Runs
====

One row per run that decided something. Timing is the slow corner in ``func`` unless noted, with ideal clocks
before the clock tree. Area is standard-cell area without macros. A dash means the stage has no such figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth TAPS 4
     - ``rast_channel``
     - bcd03bb
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 453,000
     - r01_first_synthesis
   * - synth TAPS 2
     - ``rast_channel``
     - e8244ac
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 414,344
     - r01_first_synthesis
   * - place 1
     - ``rast_channel``
     - e8244ac
     - placement
     - -0.87
     - -32.35
     - -0.55 (macro ``B_DIN``, no tree)
     - -
     - -
     - 414,344 (synthesis)
     - r02_placement
   * - place 1
     - ``aflao_rast``
     - e8244ac
     - placement
     - -1.78
     - -102.4
     - +0.48
     - -
     - -
     - 197,000
     - r02_placement
   * - place 2
     - ``aflao_rast``
     - d485a6a
     - placement
     - -0.58
     - -2.14
     - +0.48
     - -
     - -
     - 197,000
     - r02_placement
   * - place 2
     - ``rast_channel``
     - d485a6a
     - placement
     - +0.30
     - 0.00
     - -0.53 (macro ``B_DIN``, no tree)
     - -
     - -
     - 414,000 (synthesis)
     - r02_placement
   * - tree trial
     - ``rast_channel``
     - e8244ac
     - clock tree
     - latency 2.84 to 2.56 ns (buffer spacing 100 to 200 um)
     - -
     - -
     - -
     - -
     - -
     - r03_channel_route
   * - route (base)
     - ``rast_channel``
     - d485a6a, flow f507036
     - GDS, sign-off run stopped in DRC
     - -0.357 (sign-off, slow)
     - -0.98
     - -0.130 (fast, 27 endpoints)
     - 0
     - 0 router markers; main DRC decks clean, 3 extra decks unfinished
     - 572,090
     - r03_channel_route
   * - route (final abstract)
     - ``aflao_rast``
     - d485a6a, flow of this commit
     - GDS with the partitions merged; flow reports only
     - +0.669 (slow), +2.593 (fast)
     - 0
     - -0.027 (fast, one scan-in path)
     - 0
     - 0 router markers; kit DRC deck not run
     - -
     - r05_top_route
   * - route 2 (base)
     - ``rast_channel``
     - d485a6a, flow 38b3cce
     - GDS, 8 threads
     - -0.49 (flow, ``rst_n`` bound only)
     - -1.58
     - -0.004 (flow)
     - 0
     - 0 router markers
     - 576,707
     - r06_channel_eco
   * - ECO round 1
     - ``rast_channel``
     - d485a6a, flow 38b3cce
     - GDS, full sign-off
     - -0.050 (sign-off, one port path)
     - -0.05
     - +0.092
     - -
     - main, back-end and well decks clean; LVS clean
     - 580,494
     - r06_channel_eco
   * - ECO round 2
     - ``rast_channel``
     - d485a6a, flow 38b3cce
     - GDS, SIGNOFF PASS
     - +0.167 (sign-off)
     - 0
     - +0.101
     - -
     - clean
     - 580,817
     - r06_channel_eco
   * - route 2 (base)
     - ``aflao_rast``
     - d485a6a, flow 38b3cce
     - GDS, trial sign-off without drc
     - +0.444 (sign-off)
     - 0
     - +0.110
     - 0
     - 0 router markers; 32 port buffers over capacitance, 1 antenna net
     - 236,090
     - r07_top_signoff
   * - ECO round 1
     - ``aflao_rast``
     - d485a6a, flow b17a38a
     - GDS, full sign-off
     - met (sign-off)
     - 0
     - met
     - -
     - LVS clean; 5 port buffers over capacitance
     - -
     - r07_top_signoff
   * - ECO round 2
     - ``aflao_rast``
     - d485a6a, flow b17a38a
     - GDS, electrical and slack only
     - +0.660 (sign-off)
     - 0
     - +0.150
     - -
     - 3 port buffers over capacitance
     - -
     - r07_top_signoff
   * - ECO rounds 1 and 2, port buffers sized
     - ``aflao_rast``
     - d485a6a, flow 630332a
     - GDS, full sign-off
     - met (sign-off, every mode and corner)
     - 0
     - met
     - -
     - 3 pins over capacitance (641, 603, 323 fF); other checks below
     - 237,057 (flow)
     - r07_top_signoff
   * - partition bench and mutants, longer runs
     - ``rast_channel``
     - d485a6a
     - RTL, ``--only bench,mutants``
     - -
     - -
     - -
     - -
     - -
     - -
     - r08_mutants
   * - shift with ``scan_en`` free, on the layouts of flow 630332a
     - both
     - d485a6a
     - ``--only timing``, flat shift check
     - +13.619 (``scan_en``, flat shift)
     - 0
     - +1.450 (``scan_en``)
     - -
     - -
     - -
     - r09_scan_enable
   * - repeaters and delay cells, tree stage and global route on placements of flow 630332a
     - both
     - d485a6a
     - global route
     - +0.22 / +0.13 (flow estimate)
     - 0
     - +0.05 / +0.15
     - 0
     - -
     - -
     - r10_host_links, r11_delay_cells
   * - closing build
     - ``rast_channel``
     - d485a6a, flow 2383d61 (one pass from an empty folder; same figures as the two-pass build at 7231000)
     - GDS, full sign-off and ``--release``
     - +0.260 (sign-off)
     - 0
     - +0.097
     - 0
     - clean
     - 581,332
     - r12_closing
   * - closing build
     - ``aflao_rast``
     - d485a6a, flow 2383d61 (one pass from an empty folder; same figures as the two-pass build at 7231000)
     - GDS, full sign-off and ``--release``
     - +0.192 (sign-off)
     - 0
     - +0.150
     - 0
     - clean
     - 265,967
     - r12_closing
   * - port reference
     - ``aflao_rast``
     - d485a6a, closing build of 2383d61
     - analysis of the ``ro_ready`` path in sign-off and in the flat check
     - +0.192 (sign-off), +0.078 (flat check)
     - -
     - -
     - -
     - -
     - -
     - r14_port_reference
   * - status_clear ECO, first run
     - ``aflao_rast``
     - d485a6a with eco/status_clear/rtl.patch
     - ECO routed, stopped in the report stage (STA-1670: the ``clk`` port net lost its first segment)
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - r15_status_clear
   * - status_clear ECO, second run
     - ``aflao_rast``
     - d485a6a with eco/status_clear/rtl.patch
     - GDS, sign-off stopped reading the netlist (a new cell and its net had one name)
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - r15_status_clear
   * - status_clear ECO
     - ``aflao_rast_status_clear``
     - d485a6a with eco/status_clear/rtl.patch, flow 59d2478 on the closing build of 2383d61
     - GDS, full sign-off
     - +0.192 (sign-off)
     - 0
     - +0.150
     - 0
     - clean
     - 266,053
     - r15_status_clear
   * - closing build of release 1.1
     - ``aflao_rast_status_clear``
     - d485a6a with eco/status_clear/rtl.patch, flow 59d2478 (one pass from an empty folder)
     - GDS, full sign-off and ``--release``
     - +0.192 (sign-off)
     - 0
     - +0.150
     - 0
     - clean
     - 266,053
     - r15_status_clear
   * - power baseline
     - both levels
     - 242b7c2 (folded RTL), layouts of the 1.1 closing build
     - sign-off power, breakdown
     - -
     - -
     - -
     - -
     - -
     - -
     - r16_power_baseline
   * - tree builder trials, five buffer lists
     - ``rast_channel``
     - release 1.1 placement
     - clock tree (builder alone)
     - -
     - -
     - -
     - -
     - -
     - -
     - r17_power_changes
   * - gate per slot, builder's buf_4 leaves
     - ``rast_channel``
     - 4f8633c with slot gates (working copy)
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - r17_power_changes
   * - gate per slot, leaves sized
     - ``rast_channel``
     - 4f8633c with slot gates (working copy)
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - r17_power_changes
   * - gate per bank, leaves sized
     - ``rast_channel``
     - 4f8633c with slot gates (working copy)
     - clock tree
     - +0.180 (after repair)
     - -
     - 1,409 hold buffers
     - -
     - -
     - -
     - r17_power_changes
   * - top trial, leaves sized
     - ``aflao_rast``
     - 4f8633c with the gates of 1206bd5 (working copy), partition tree-stage views
     - clock tree
     - -0.947 (``u_channel2/rst_n``, tree-stage view)
     - -
     - 51 hold buffers
     - -
     - -
     - -
     - r17_power_changes
   * - first rebuild, partition
     - ``rast_channel``
     - b321ac3
     - sign-off
     - +0.438
     - 0
     - +0.100
     - 0
     - clean
     - 565,672
     - r18_first_rebuild
   * - development run, top
     - ``aflao_rast``
     - b321ac3 with a8b51e0's ECO change
     - sign-off (partly seen)
     - -
     - -
     - -
     - 0
     - -
     - -
     - r18_first_rebuild
   * - closing build
     - ``rast_channel``
     - 78afaef
     - sign-off, ``--release``
     - +0.258
     - 0
     - +0.101
     - 0
     - clean
     - 577,172
     - r19_closing_build
   * - closing build
     - ``aflao_rast``
     - 78afaef
     - sign-off, ``--release``; flat check fails at slow (-0.618 ns, skew 0.940 ns)
     - +0.225
     - 0
     - +0.150
     - 0
     - clean
     - 258,022
     - r19_closing_build
   * - clock balance, development
     - ``rast_channel``
     - 78afaef + clock balance
     - route (base variant)
     - -
     - -
     - -
     - 0
     - -
     - -
     - r20_clock_balance
   * - release 1.2 closing build
     - ``rast_channel``
     - 588d246
     - sign-off, ``--release``
     - +0.211
     - 0
     - +0.100
     - 0
     - clean
     - 576,377
     - r21_closing_build
   * - release 1.2 closing build
     - ``aflao_rast``
     - 588d246
     - sign-off, ``--release``; flat check passes (slow: setup +0.249 ns, skew 0.396 ns)
     - +0.198
     - 0
     - +0.150
     - 0
     - clean
     - 258,289
     - r21_closing_build
   * - partition views without the clock driving cell, development
     - ``aflao_rast``
     - 588d246 + view and spine changes (not committed)
     - first ECO round stopped (RSZ-0074)
     - -
     - -
     - -
     - 0
     - -
     - -
     - r22_partition_views
   * - mutant survivors on the release 1.2 RTL
     - both
     - 575b3fd
     - mutant checks and proofs (p29, p105)
     - -
     - -
     - -
     - -
     - -
     - -
     - r23_mutant_survivors
   * - spare islands, placed partition and top
     - both
     - 44f3d65
     - global placement; floorplan check and its bad input
     - -
     - -
     - -
     - -
     - -
     - -
     - r24_spare_islands
   * - views without the clock driving cell, spine to the partition mean, development
     - ``aflao_rast``
     - 1513e60 to 94e2dbf
     - tree stage stopped (spare clock pins), global route stopped (EST-0104), second ECO round stopped
       (RSZ-0074), then hand-off
     - +0.259
     - 0
     - +0.150
     - 0
     - -
     - 263,614
     - r25_views_spine
   * - metal-only trial on the routed partition
     - ``rast_channel``
     - 94e2dbf
     - two spares wired by metal; ``frozen`` with ``base_layers`` passed
     - -
     - -
     - -
     - 0
     - 0
     - 587,385
     - r26_metal_trial
   * - release 1.3 closing build
     - ``rast_channel``
     - b242a08
     - sign-off, ``--release``
     - +0.207
     - 0
     - +0.099
     - 0
     - clean
     - 587,385
     - r27_closing_build
   * - release 1.3 closing build
     - ``aflao_rast``
     - b242a08
     - sign-off, ``--release``; flat check passes (slow: setup +0.071 ns, skew 0.515 ns, spine share 0.065 ns)
     - +0.259
     - 0
     - +0.150
     - 0
     - clean
     - 263,614
     - r27_closing_build
   * - boundary differences split by cause, flat check on both Liberty copies
     - ``aflao_rast``
     - b242a08
     - flat check, 14 runs; margin on partition arcs 0.30 / 0.20 / 0.15 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - r28_boundary_split
   * - zoom_off metal-only ECO, first version (nearest spares)
     - ``rast_channel``
     - 2622318 (development)
     - routed, 24 nets; ``frozen``, ``equiv``, ``routing`` passed; floorplan check failed on the spare reach
       (257.6 um)
     - -
     - -
     - -
     - 0
     - 0
     - 587,385
     - r29_zoom_off_eco
   * - zoom_off metal-only ECO, third version (reach kept, fanout kept)
     - ``rast_channel``
     - 4370242 (development)
     - sign-off: all but ``record`` passed; 22 nets rerouted, no cell added, moved or resized
     - +0.207
     - 0
     - +0.064
     - 0
     - clean
     - 587,385
     - r29_zoom_off_eco
   * - release 1.4 closing build, first attempt
     - both
     - d79f7c6
     - stopped by a machine restart during the top's sign-off runs; no verdict
     - -
     - -
     - -
     - -
     - -
     - -
     - r30_closing_build
   * - release 1.4 closing build (one run, 1 h 53 min)
     - ``rast_channel`` ``zoom_off``
     - c7e2f96 with eco/zoom_off patches
     - sign-off, ``--release``; 22 nets rerouted, no cell added, removed, moved or resized; frozen tables pass
     - +0.207
     - 0
     - +0.064
     - 0
     - clean
     - 587,385
     - r30_closing_build
   * - release 1.4 closing build (one run, 1 h 53 min)
     - ``aflao_rast`` ``zoom_off``
     - c7e2f96 with eco/zoom_off patches
     - sign-off, ``--release``; 0 nets rerouted; flat check passes (hold +0.234 / +0.113 / +0.039 ns on the new
       scan path; setup +0.076 ns slow)
     - +0.259
     - 0
     - +0.150
     - 0
     - clean
     - 263,614
     - r30_closing_build
   * - flat check on the platform's Liberty, ECO views (development)
     - ``aflao_rast`` ``zoom_off``
     - c7e2f96 with eco/zoom_off patches
     - boundary split by cause equal to r28's in every optimistic column; margin kept
     - +0.208
     - 0
     - +0.282
     - -
     - -
     - -
     - r30_closing_build
   * - release 1.5 first build (development, working checkout)
     - ``rast_channel``
     - sources of 870adb5 to b19458f
     - sign-off PASS; strict antenna deck fails, 8 markers on one reset-tree buffer input (ratio 200.25)
     - +0.178
     - 0
     - +0.100
     - 0
     - clean
     - 586,312
     - r31_liberty_rebuild
   * - release 1.5 closing build (one run, 2 h 02 min)
     - ``rast_channel``
     - 39103d5
     - sign-off, ``--release``; PDK Liberty 0.1.4 at every stage; strict antenna clean; clock network 10.526 mW
       against a 10.5 mW budget
     - +0.178
     - 0
     - +0.101
     - 0
     - clean
     - 586,436
     - r32_closing_build
   * - release 1.5 closing build (one run, 2 h 02 min)
     - ``aflao_rast``
     - 39103d5
     - sign-off, ``--release``; flat check setup +0.171 / +1.654 / +2.544 and hold +0.319 / +0.186 / +0.101 ns,
       skew 0.381 ns; margin on partition arcs derived again
     - +0.176
     - 0
     - +0.151
     - 0
     - clean
     - 263,696
     - r32_closing_build
   * - release 1.5 databases timed at 9.0 ns
     - both
     - 39103d5
     - sign-off timing, flat check; ``ro_ready`` and the BIST inputs fail
     - -0.829
     - -33.447
     - +0.101
     - -
     - -
     - -
     - r33_grade_9ns
   * - tree builder at 180 to 300 um on the partition's placement
     - ``rast_channel``
     - 77aef4d
     - clock tree; 1,115 ``buf_16`` at 250 um against 1,203 at 200 um
     - -
     - -
     - -
     - -
     - -
     - -
     - r34_grade_rebuild
   * - release 1.6 closing build (one run, 2 h 43 min)
     - ``rast_channel``
     - 9b55547
     - sign-off at 9.0 ns, ``--release``; clock network 11.095 mW against 11.65 mW
     - +0.118
     - 0
     - +0.076
     - 0
     - clean
     - 594,396
     - r35_closing_build
   * - release 1.6 closing build (one run, 2 h 43 min)
     - ``aflao_rast``
     - 9b55547
     - sign-off at 9.0 ns, ``--release``; flat setup +0.131 / +1.266 / +1.892 and hold +0.339 / +0.187 /
       +0.094 ns; top clock network 7.425 mW against 7.21 mW
     - +0.169
     - 0
     - +0.150
     - 0
     - clean
     - 270,346
     - r35_closing_build
   * - top tree with corridor leaves, release 1.6's placement and partition
     - ``aflao_rast``
     - 4969707
     - global route; top skew at the tree stage 0.093 / 0.049 ns (slow / fast), clock group 6.82 mW estimated
     - +0.09
     - -
     - +0.15
     - 0
     - -
     - -
     - r36_top_clock_tree
   * - partition tree with ``-repair_clock_nets`` at 250 um, release 1.6's placement
     - ``rast_channel``
     - 4969707
     - global route; hold cells 1,783 (5.03%) against 2,195 (6.12%)
     - +0.02
     - -
     - +0.09
     - -
     - -
     - -
     - r37_hold_cells
   * - release 1.7 closing build (one run, 2 h 17 min)
     - ``rast_channel``
     - 38ac571
     - sign-off at 9.0 ns, ``--release``; clock network 11.106 mW against 11.65 mW, hold cells 5.50%
     - +0.151
     - 0
     - +0.088
     - 0
     - clean
     - 583,511
     - r40_closing_build
   * - release 1.7 closing build (one run, 2 h 17 min)
     - ``aflao_rast``
     - 38ac571
     - sign-off at 9.0 ns, ``--release``; flat setup +0.100 / +1.222 / +1.875 and hold +0.328 / +0.191 /
       +0.095 ns; top clock network 6.680 mW against 7.21 mW, top skew 0.128 ns
     - +0.122
     - 0
     - +0.150
     - 0
     - clean
     - 269,079
     - r40_closing_build
   * - dummy loads given the leaf master, on the release 1.7 routed databases (no new layout)
     - ``aflao_rast``
     - 38ac571
     - reading of sign-off's export; clock network 6.680 -> 6.421 mW (typical), earliest and latest register
       arrival unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - r41_open_items
   * - dummy loads given the leaf master, on the release 1.7 routed databases (no new layout)
     - ``rast_channel``
     - 38ac571
     - reading of sign-off's export; clock network 11.106 -> 10.707 mW (typical), earliest and latest register
       arrival unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - r41_open_items
   * - release 1.8 closing build (one run, 2 h 2 min, stopped in ``boundary-paths``)
     - ``rast_channel``
     - ff65c1e
     - sign-off at 9.0 ns, ``--release``; readout's first beat after words 0 and 1; power 44.351 mW, clock
       network 11.171 mW
     - +0.139
     - 0
     - +0.075
     - 0
     - clean
     - 584,171
     - r44_closing_build
   * - release 1.8 closing build (one run, 2 h 2 min, stopped in ``boundary-paths``)
     - ``aflao_rast``
     - ff65c1e
     - sign-off at 9.0 ns, ``--release``; flat setup +0.138 / +1.308 / +1.935 and hold +0.315 / +0.187 /
       +0.101 ns; slow hold difference on partition arcs 0.322 ns over the 0.30 ns margin
     - +0.153
     - 0
     - +0.150
     - 0
     - clean
     - 268,633
     - r44_closing_build
