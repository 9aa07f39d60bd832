Closing build and sign-off of both levels
=========================================

The closing build is one ``make -j2 signoff`` in a fresh clone of commit 2383d61, with build/ a link to an
empty folder under /var/cache, at 8 flow threads and 6 sign-off threads. It ran every stage of both levels,
the views, both sign-off runs with ``--record``, the resolved SDCs, the project's checks, the four-state
check and the netlist bench, on 2026-12-22 from 14:56 to 18:08 UTC (3 h 12 min), and make exited with status 0. The record
that the two sign-off runs wrote to runs/signoff.csv is the same, value for value, as the one committed
before the run, and ``make views`` wrote the same macro map as doc/macro_map.inc. Every figure below comes
from this build. After it, in the same build folder, ``signoff run --release`` ran on both levels, and
``make checks-bad-input`` and scripts/long_nets.sh ran on its databases (sections below,
runs/r10_host_links.rst and runs/r11_delay_cells.rst).

.. list-table:: Stage times of the closing build
   :header-rows: 1

   * - stage
     - rast_channel (s)
     - aflao_rast (s)
   * - synthesis
     - 39
     - 33
   * - floorplan
     - 32
     - 40
   * - placement
     - 221
     - 272
   * - clock tree
     - 132
     - 75
   * - routing
     - 1,238
     - 574
   * - finish
     - 271
     - 202
   * - extraction of the routed base
     - 115
     - 87
   * - ECO round 1
     - 985
     - 478
   * - extraction of round 1
     - 147
     - 90
   * - ECO round 2
     - 832
     - 402
   * - three Liberty views
     - 108
     - 63
   * - hand-off extraction of round 2
     - 186
     - 95

Earlier builds
--------------

The flow files at 2383d61 are those of 7231000. Before that commit the closing build was made in two passes
in one build folder, and every figure below was first measured there; the single pass gave the same ones.
Three starts were stopped early, before any layout stage had ended. At commit aadecf3 the flow's own make
inherited the job server of ``make -j2`` and ran ``do-1_synth`` before ``do-yosys`` had written its netlist,
so flow/stage.sh now runs each stage's targets with ``-j 1`` (d6fb8ff). The next two starts were stopped by
hand to take in the empty pending list (45a0d12) and the bench's longer runs with the netlist bench (18289d1).

Pass 1, at 18289d1 in an empty build folder, built and signed off the partition and routed the top. The
partition's run ended in ``SIGNOFF PASS rast_channel: 29 passed``. The top's first ECO round then stopped
after 88 minutes of the run::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_readout_engine/fanout2126/X'
      and net 'u_readout_engine/net2121' at grid (2358000, 1616400): found route to 1 pins, expected 8
    Error: eco.tcl, 57 RSZ-0074

Two trials on copies of that round's database separated the cause. With no delay cell moved
(``DELAY_CELL_REACH`` raised out of reach) it failed in the same way, and with ``estimate_parasitics
-placement`` ahead of the repair it routed through. Hold repair had split the net, and the repair after it
rebuilt the net from its old global route. The top's ECO script (flow/aflao_rast/eco.tcl) is the common one
with that step added (commit 7231000). In the single pass at 2383d61 the top's first ECO round ran through
with that step.

Pass 2, at 7231000 in the same folder, kept every stage up to the top's extraction of its routed base by
content and ran the rest, 81 minutes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rast_channel``
     - ``aflao_rast``
   * - verdict
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks
   * - ``--release`` run
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 31 checks
   * - setup slack, every mode and corner
     - +0.260 ns
     - +0.192 ns (``ro_ready`` to ``u_readout_engine/ro_data[61]``)
   * - hold slack, every mode and corner
     - +0.097 ns
     - +0.150 ns
   * - die area
     - 2,883,130 um2 (goal at most 2,890,000)
     - 13,174,000 um2 (goal at most 13,180,000)
   * - cell area
     - 581,332 um2
     - 265,967 um2
   * - timed endpoints
     - 37,402
     - 16,104
   * - power on the bench's workload
     - 48.22 mW
     - 213.93 mW
   * - worst capacitance, slow corner
     - 277 fF of 300
     - 227 fF of 300
   * - IR drop
     - 0.045%
     - 0.076%

The top's electrical check passed with no pending row: the repeaters on the host-link nets
(runs/r10_host_links.rst) and the delay cells next to their sinks (runs/r11_delay_cells.rst) removed the three
pins of the last run. The worst setup path of the top is now a host-link input, ``ro_ready`` through the
repeaters of the east channel.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, ``func`` and ``bist``
     - setup +0.078 ns (slow, ``ro_ready`` to ``u_readout_engine/ro_data[61]``), +1.602 ns (typical),
       +2.509 ns (fast); hold +0.247, +0.147 and +0.063 ns
   * - flat timing, ``shift``
     - setup +13.492 ns (slow) and +17.579 ns (fast); hold +0.247 and +0.063 ns; ``scan_en`` +13.492 / +1.054 ns
       (slow) and +19.911 / +0.309 ns (fast)
   * - paths through a partition pin
     - setup +7.556 ns, hold +0.407 ns at worst
   * - clock insertion and skew
     - latest sink 3.803 ns (limit 5.1), skew 0.405 ns (limit 0.6) at the slow corner; 1.757 and 0.191 ns fast
   * - hold buffers
     - 4.94% of the partition's cell area, 0.37% of the top's, 4.47% of the whole design's
   * - scan chains
     - 44 chains of 471 to 493 flops, each inside its level; scan shift passes through all 10 chains of the
       partition and all 44 of the whole design (571 s and 937 s)
   * - floorplan
     - every item passes on both routed databases
   * - four-state reset
     - no unknown control output in ``func`` or ``bist``
   * - netlist bench, routed netlists of both levels
     - ``bist``: BENCH PASS, ``mbist_cycles 10263``, 10,574 cycles for the test; ``workload``: BENCH PASS,
       ``plane_columns_per_cycle 2.000``, ``dropped_samples 0``, ``readout_cycles 8192``

The flat run reads the ``ro_ready`` path 0.114 ns tighter than the top's own run
(+0.078 against +0.192 ns). Each run places the input budget at the register nearest the mean clock arrival of
the sinks that it sees, all 20,897 in the flat run and the top's own in the top's run. The difference was not
analysed further.

After the closing build, ``make checks-bad-input`` ran the seven bad inputs of tests/cases against its
extractions, and each failed for its stated reason (``checks-bad-input: 0 cases did not fail as required``),
the case with ``scan_en`` held among them. ``make pictures`` on the same build wrote the five committed
pictures of runs/pictures byte for byte.

The views that ``make views`` wrote and the resolved SDCs that ``make handoff-sdc`` copied in the closing
build are the hand-off, in build/handoff of that build folder.

A stricter copy of the kit's antenna deck, which counts no diode that only a higher metal joins, was run by
hand on build/handoff/aflao_rast.gds of the two-pass build at 7231000, not on the single pass's GDS (``klayout -b -r``, 32 minutes). It gave 54 markers at three gates at the
west edge of the spine, near (2117, 2571), (2124, 1067) and (2116, 727) um, with cumulative ratios of 200.41,
200.28 and 200.16 against 200. Sign-off's antenna check passed at both levels.

Not run: the kit's extra DRC rule decks (left out by ``extra_rules = false``, as the release bar does for
designs of over 10,000 cells), the density rules (no fill is drawn), and IR drop from real supply pads.


Release 1.0 targets
-------------------

The README's table of release 1.0, measured on this closing build, as it stood before release 1.1.

.. list-table:: Release 1.0 targets and the closing build
   :header-rows: 1

   * - target
     - required
     - measured (closing build)
     - state
   * - testbench on RTL, 12 runs
     - all pass
     - 12 of 12 pass, also from random power-up states (sign-off bench check, both levels)
     - closed
   * - columns per cycle per plane (``bench_plane_columns_per_cycle``)
     - at least 2.0
     - 2.0 on the RTL (sign-off), 2.0 on the routed netlists of both levels (``make netlist-bench``)
     - closed
   * - dropped samples (``bench_dropped_samples``)
     - 0
     - 0 on the RTL, 0 on the routed netlists
     - closed
   * - readout, first to last beat (``bench_readout_cycles``)
     - at most 8,192
     - 8,192
     - closed
   * - BIST run (``bench_mbist_cycles``)
     - at most 11,000
     - 10,263 on the RTL and on the routed netlists (``make netlist-bench``: 10,574 cycles for the whole test)
     - closed
   * - RTL coverage, lines and branches
     - 90%
     - passed (sign-off coverage check, both levels)
     - closed
   * - mutants caught
     - 85% of 30, 70% of 20 control
     - passed at both levels: partition 28 of 30 and 16 of 20, its 6 survivors each with a proof or a reason (runs/r08_mutants.rst); top 27 of 30 and 18 of 20, its 5 survivors listed below
     - closed
   * - partition size
     - about 16,000 cells (estimate), 32,000 ceiling
     - 24,586 synthesized cells
     - over the estimate, inside the ceiling
   * - top size
     - about 12,000 cells (estimate), 24,000 ceiling
     - 8,504 synthesized cells
     - within the estimate
   * - partition outline (``die_area_um2``)
     - at most 2,890,000 um2
     - 2,883,130 um2
     - closed
   * - top outline (``die_area_um2``)
     - at most 13,180,000 um2
     - 13,174,000 um2
     - closed
   * - setup and hold, func, bist and shift, slow, typical and fast
     - no violation
     - partition +0.260 / +0.097 ns; top +0.192 / +0.150 ns (sign-off, each level through its own views; ``scan_en`` timed in shift)
     - closed
   * - flat timing across both levels
     - no violation
     - ``make checks``, sign-off extractions of both levels, four partition copies: setup +0.078 ns (slow, ``ro_ready`` to ``ro_data[61]``), hold +0.247 ns (slow), +0.147 ns (typical) and +0.063 ns (fast) in func and bist; shift setup +13.492 ns with ``scan_en`` timed (its own paths +13.492 / +1.054 ns slow, +19.911 / +0.309 ns fast); no unannotated net; worst path through a partition pin +7.556 ns setup, +0.407 ns hold
     - closed
   * - clock insertion delay / skew across both levels
     - 5.1 ns / 0.6 ns
     - latest sink 3.803 ns, skew 0.405 ns over 20,897 sinks at the slow corner; 2.479 / 0.256 ns typical; 1.757 / 0.191 ns fast; mean insertion by corner in doc/integration.rst
     - closed
   * - hold buffers
     - under 10% of cell area
     - partition 4.94%, top 0.37%, whole design 4.47% (``make checks``)
     - closed
   * - scan chains
     - at most 500 flops, within 10%
     - partition 10 chains of 471 to 472 flops, top 4 chains of 492 to 493, 44 chains of 471 to 493 over the whole design, each inside its level; scan shift passes through all 10 chains of the partition's netlist and all 44 of the whole design (``make checks``)
     - closed
   * - outline, utilization, channels, pins
     - the specification's floorplan
     - ``make checks``, every item passes on both routed databases: partition core 2,057 x 1,376 um at 52.0% utilization at floorplan, banks in their planned corners; top with the four copies at their planned corners and orientations, spine 275.0 um, channels 45.4 um, edge margins 40.0, 40.0, 49.6 and 50.4 um, acquisition pins 35, 35 and 70 per corridor
     - closed
   * - slew, capacitance and fanout
     - Liberty's and the SDC's limits
     - no pin over at either level; worst capacitance at the slow corner 277 fF of 300 (partition), 227 fF of 300 (top)
     - closed
   * - static IR drop
     - 1.5% per level
     - 0.045% (partition), 0.076% (top), supplies ideal at each level's top pins
     - closed
   * - DRC and LVS
     - clean
     - clean at both levels (main, back-end and well decks; LVS)
     - closed
   * - four-state reset check
     - every control register reset
     - no unknown control output in func or bist (``scripts/four_state.sh``)
     - closed
   * - hand-off views
     - built by ``make``
     - all in build/handoff from the closing build (listed in the README)
     - closed
