Closing build and sign-off of both levels
=========================================

The closing build ran ``make -j2 signoff`` in a fresh clone, with build/ a link to an empty folder under
/var/cache, at 8 flow threads and 6 sign-off threads. Three starts were stopped early, before any layout
stage had ended. At commit aadecf3 the flow's own make inherited the job server of ``make -j2`` and ran
``do-1_synth`` before ``do-yosys`` had written its netlist, so flow/stage.sh now runs each stage's targets
with ``-j 1`` (d6fb8ff). The next two starts were stopped by hand to take in the empty pending list
(45a0d12) and the bench's longer runs with the netlist bench (18289d1).

Pass 1, commit 18289d1, empty build folder
------------------------------------------

Every stage of the partition, its two ECO rounds, its views and its sign-off run, and the top's stages up to
its routed base and extraction. The partition's run ended in ``SIGNOFF PASS rast_channel: 29 passed``. The
top's first ECO round then stopped after 88 minutes of the run::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_readout_engine/fanout2126/X'
      and net 'u_readout_engine/net2121' at grid (2358000, 1616400): found route to 1 pins, expected 8
    Error: eco.tcl, 57 RSZ-0074

Two trials on copies of that round's database separated the cause. With no delay cell moved
(``DELAY_CELL_REACH`` raised out of reach) it failed in the same way, and with ``estimate_parasitics
-placement`` ahead of the repair it routed through. Hold repair had split the net, and the repair after it
rebuilt the net from its old global route. The top's ECO script (flow/aflao_rast/eco.tcl) is the common one
with that step added (commit 7231000). The partition's ECO command lines at 7231000 are the same as at
18289d1, so its stages stand.

Pass 2, commit 7231000, same build folder
-----------------------------------------

``make -j2 signoff`` again. Every stage up to the top's extraction of its routed base was kept by content
(``inputs unchanged, kept``). The top's two ECO rounds, its views, both sign-off runs, the project's checks,
the four-state check and the netlist bench ran. The partition's second sign-off run, on the same layout, gave
the same figures as the first.

.. list-table::
   :header-rows: 1

   * - stage
     - rast_channel (s)
     - aflao_rast (s)
   * - synthesis
     - 44
     - 20
   * - floorplan
     - 40
     - 35
   * - placement
     - 291
     - 328
   * - clock tree
     - 120
     - 71
   * - routing
     - 1,234
     - 637
   * - finish
     - 192
     - 162
   * - ECO round 1 with its extraction
     - 991
     - 558
   * - ECO round 2 with its extraction
     - 801
     - 442
   * - three Liberty views
     - 77
     - 63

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
       partition and all 44 of the whole design (472 s and 709 s)
   * - floorplan
     - every item passes on both routed databases
   * - four-state reset
     - no unknown control output in ``func`` or ``bist``
   * - netlist bench, routed netlists of both levels
     - ``bist``: BENCH PASS, ``mbist_cycles 10263``, 10,574 cycles for the test; ``workload``: BENCH PASS,
       ``plane_columns_per_cycle 2.000``, ``dropped_samples 0``, ``readout_cycles 8192``

Pass 2 took 81 minutes. The flat run reads the ``ro_ready`` path 0.114 ns tighter than the top's own run
(+0.078 against +0.192 ns). Each run places the input budget at the register nearest the mean clock arrival of
the sinks that it sees, all 20,897 in the flat run and the top's own in the top's run. The difference was not
analysed further.

After pass 2, ``make checks-bad-input`` ran the seven bad inputs of tests/cases against the closing build's
extractions, and each failed for its stated reason (``checks-bad-input: 0 cases did not fail as required``),
the new case with ``scan_en`` held among them.

The resolved SDC of each mode was copied into build/handoff by ``make handoff-sdc`` after pass 2, since that
target came after commit 7231000. The views that ``make views`` wrote in pass 2 are the hand-off.

A stricter copy of the kit's antenna deck, which counts no diode that only a higher metal joins, was run by
hand on build/handoff/aflao_rast.gds (``klayout -b -r``, 32 minutes). It gave 54 markers at three gates at the
west edge of the spine, near (2117, 2571), (2124, 1067) and (2116, 727) um, with cumulative ratios of 200.41,
200.28 and 200.16 against 200. Sign-off's antenna check passed at both levels.

Not run: the kit's extra DRC rule decks (left out by ``extra_rules = false``, as the release bar does for
designs of over 10,000 cells), the density rules (no fill is drawn), and IR drop from real supply pads.
