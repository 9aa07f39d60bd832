Metal-only ECO trial on the routed partition
============================================

Release 1.4 is to be a metal-only functional ECO, judged by the sign-off command's ``frozen`` check with
``base_layers`` kept. This development run tried the method of the command's closing notes ('signoff help
closing', sections "ECOs (seen on sky130hd)" and "ihp-sg13g2 at size") on ``rast_channel``, to learn whether
it keeps the base layers on this kit. It wired two spares of one island into a live net without changing the
logic. The method works here. The hand-off layout took the change with no cell added, removed or moved, and
``base_layers`` passed.

The trial started from the hand-off variant ``eco2`` (``6_final.odb``, ``.def``, ``.sdc``, ``.spef`` and
``.gds``), copied from build/ as soon as it was written, since rebuilds overwrite it. A first run on the
``base`` variant served to develop the scripts. Neither the trial's database nor its sign-off configuration is
kept in the repository.

Change
------

The net ``u_config/committed[64]`` joins two configuration registers, ``u_config/committed[64]$_DFF_PN0_``
and ``u_config/zoom_ratio[0]$_DFF_PN0_``, and also feeds a scan path through ``u_window/hold9453``. With the
flow's constraints and the flow's own extraction of ``eco2`` it had 8.897 ns of setup slack at the slow corner
and 0.160 ns of hold slack at the fast one. Island 23 lies within 25 um of both registers.

The load ``u_config/zoom_ratio[0]$_DFF_PN0_/D`` was taken off the net. The net now drives the input ``A`` of
``spare_23_inv_1_0``, whose output drives the new net ``spare_23_inverted`` into ``A`` of
``spare_23_nor2_1_0``. The NOR gate's ``B`` stays on its tie net ``spare_23_tie1``, and its output drives the
new net ``spare_23_restored`` into the register's ``D``. Since NOR(INV(N), 0) equals N, the function is
unchanged. The two spare inputs left the tie nets ``spare_23_tie1`` and ``spare_23_tie0``, so five nets
changed in all.

Method
------

scripts/metal_eco_trial.sh drives three steps through the flow's make, with the start database, net, load,
island and output folder in environment variables. scripts/metal_eco_trial.tcl holds the steps. Both scripts
were removed in release 1.4, whose ``zoom_off`` stage uses the same method as flow scripts
(flow/common/metal_eco.tcl and flow/rast_channel/zoom_off*.tcl); they stand at commit 0b08b12.

1. A scratch OpenROAD run reads the LEFs and the start DEF, makes the connections and writes a patched DEF
   whose five changed nets have no wires. Every other net is then made special, with its wires, vias and the
   router's patches as special wires. ``global_route`` and ``detailed_route`` route only the five nets. Their
   statements from the scratch DEF replace the unrouted ones in the patched DEF, and nothing else is taken
   over.
2. A second run reads the start ``.odb``, makes the same connections and writes the five routed wires
   into it from the spliced DEF. A DEF written from that database must equal the spliced DEF byte for byte,
   which it did.
3. The database stands in for the fill stage as ``6_1_fill.odb`` of the variant ``trial``, and the flow's
   ``do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds`` targets write ``6_final.odb`` and ``6_final.gds``.

::

  METAL_ECO_START=/var/cache/aflao-trial/start/eco2/6_final.odb \
  METAL_ECO_NET='u_config/committed\[64\]' \
  METAL_ECO_LOAD='u_config/zoom_ratio\[0\]$_DFF_PN0_/D' \
  METAL_ECO_ISLAND=23 METAL_ECO_WORK=/var/cache/aflao-trial METAL_ECO_VARIANT=trial \
  scripts/metal_eco_trial.sh

  signoff run /var/cache/aflao-trial/trial.toml --only frozen -j 4 -v --out /var/cache/aflao-trial/frozen
  signoff run /var/cache/aflao-trial/trial.toml --only routing -j 4 -v --out /var/cache/aflao-trial/routing
  signoff run /var/cache/aflao-trial/trial.toml --only antenna,equiv,placement -j 4 -v --out /var/cache/aflao-trial/more

The sign-off commands ran from the project's root. trial.toml was a copy of signoff/rast_channel.toml with
``layout`` set to the trial's results folder and this table added:

::

  [frozen]
  start = "/var/cache/aflao-trial/start/eco2/6_final.odb"
  keep = ["base_layers", "placement", "pins"]
  reason = "metal-only trial of the spare islands"

Results
-------

All at four threads, on a machine that was running a flow build at the same time.

.. list-table:: Steps on ``eco2``
   :header-rows: 1

   * - step
     - time (s)
   * - reading the DEF
     - 3
   * - connections and patched DEF
     - 1
   * - 33,042 nets held as special, 20,488 of them with patches
     - 10
   * - global routing of the five nets
     - 1
   * - detailed routing of the five nets (18 s of it pin access)
     - 28
   * - splicing
     - 4
   * - database from the start ``.odb``
     - 9
   * - flow's final report
     - 126
   * - flow's GDS
     - 23
   * - whole script
     - 212

The route took 29 s, and the whole scratch run 54 s. Two more runs of the scripts on the same start took
75 s and 49 s for the scratch run, and each spliced a byte-identical DEF. Global routing found 201 um for the
five nets, and detailed routing drew 120 um (46 um on Metal2, 73 um on Metal3) with 44 vias, with no
violation after the first iteration.

The frozen check as printed::

  PASS  frozen       3 of 3 items passed, 56 s
          pass base_layers: 0 changes
          pass placement: 0 changes
          pass pins: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

The routing check::

  PASS  routing      6 of 6 items passed, 108 s
          pass inside: 0 signal nets have a wire or pin wholly outside the die
          pass opens: 0 of 33047 signal nets open
          pass rules: 0 violations
          pass shorts: 0 shorts

``equiv`` passed with 4716 of 4716 registers' next states proved equal to the synthesised netlist, ``antenna``
found 0 nets that break a rule, and ``placement`` found check_placement clean. A comparison of the two GDS
files' top cells found differences on layers 10/0 and 30/0 (Metal2 and Metal3) and in 22 placements of
``Via1`` and ``Via2`` cells, and none in any cell instance.

.. list-table:: The path into ``u_config/zoom_ratio[0]$_DFF_PN0_/D`` (flow constraints, flow's extraction)
   :header-rows: 1

   * - figure
     - ``eco2``
     - trial
   * - setup slack, slow corner (ns)
     - 8.897
     - 8.737
   * - hold slack, fast corner (ns)
     - 0.160
     - 0.201
   * - nets rerouted
     - -
     - 5
   * - cells added, removed, resized or moved
     - -
     - 0

The development run on ``base`` gave the same five nets, a route of 32 s and a pass of ``frozen`` with
``nets_rerouted=5``. Its ``routing`` pass was taken on the first version's database, described below, whose
wiring is the same.

Routing on the database
-----------------------

The simpler way that the notes give under "ihp-sg13g2 at size" ran as a comparison on ``eco2``. It loaded
``6_final.odb``, made the same connections between ``global_route -start_incremental`` and
``global_route -end_incremental``, destroyed the touched nets' wires and ran ``detailed_route``, with no fill
or diode change. The router went through the whole block again. It stood at 36 Metal spacing violations for
three iterations and reached none in the fourth, after 288 s of detailed routing. ``frozen`` passed as well,
but with ``nets_rerouted=17``. Besides the five changed nets, the router had redrawn 12 clock nets, among them
``clknet_0_clk``, ``clknet_0_bist_clk`` and ``delaynet_66_clk``. On ``base`` the same run stood at 87
violations (64 on Metal1, 23 on Metal2) after three iterations and was stopped there.

.. list-table:: The two ways on ``eco2``
   :header-rows: 1

   * - figure
     - held nets, from the DEF
     - routed on the database
   * - route time (s)
     - 29
     - 290
   * - nets rerouted
     - 5
     - 17
   * - ``base_layers``
     - pass
     - pass

Problems met
------------

The path iterator of OpenDB (``dbWirePathItr``) skips the router's ``RECT`` patches, and
``dbWireDecoder getRect`` takes references that Tcl cannot pass. The held wiring would have lost the patches
of 20,488 nets, so the script reads them from the DEF text. ``detailed_route`` refuses
``-bottom_routing_layer`` (``DRT-0509``), so the layers are set by ``set_routing_layers``.

The first version read the spliced DEF back with the LEFs. Its layout passed ``frozen`` and ``routing`` on
``base``, but the database had lost the 35 module instances, all 263,399 route guides and the dont_touch of
the 870 spare gates, and its netlist named many nets differently. The database step now writes the wires
into the start ``.odb`` instead.

Make expands the dollar sign of register names such as ``zoom_ratio\[0\]$_DFF_PN0_`` on its command line, so
names pass through the environment. The flow's ``run`` target pipes OpenROAD through ``tee``, so make succeeds
when the script fails, and the driver looks for each step's last line. The first run copied the constraints
straight to ``6_1_fill.sdc`` and left the variant without ``6_final.sdc``. The driver now copies them to
``5_route.sdc`` and lets the flow's targets make both.

Not checked
-----------

Only ``frozen``, ``routing``, ``antenna``, ``equiv`` and ``placement`` ran, with ``--only``, so ``lock`` was
not compared. Sign-off's timing, electrical, DRC, LVS, gate-level simulation and power checks were not run on
the trial, and the slacks above come from the flow's constraints and extraction, not sign-off's. The GDS was
compared by a script of the trial, not by sign-off's decks. The trial moved no logic. The functional patch of
release 1.4 and its synthesised netlist are still to be made, and ``logic`` and ``netlist`` were not part of
the frozen table.
