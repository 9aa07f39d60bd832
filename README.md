Aflao-RAST
==========

Aflao-RAST is the display engine of a four-channel oscilloscope acquisition ASIC. Each channel's stream of
four 8-bit samples per cycle (400 MS/s) is drawn into two persistence planes, a main view through a peak
decimator and a zoom view through a polyphase interpolator, each 256 columns by 64 rows of 4-bit saturating
hit counts. The planes are read and cleared onto a 64-bit link for the display memory controller. The block
is built in IHP SG13G2 at 100 MHz with OpenROAD-flow-scripts, as the top level `aflao_rast` with one
hardened partition, `rast_channel`, placed four times. Each partition holds four 1024x32 two-port SRAMs, one
per bank, with memory BIST and full scan.

![aflao_rast routed, with the four rast_channel partitions drawn in from their own layout: SRAMs grey, standard cells coloured by unit; the spine in the middle holds the readout engine (pink), command decoder (green), BIST controller (red) and acquisition input (orange)](runs/pictures/aflao_rast_merged.png)

Status: release 1.4 (CONTROL `zoom_off`, a metal-only ECO on release 1.3), signed off
-------------------------------------------------------------------------------------

Release 1.4 adds CONTROL bit 1, `zoom_off`, which stops the zoom view of a channel from taking triggers
(doc/specification.rst, Configuration sets and Trigger acceptance; doc/interface.rst, Registers). The change
is made on the routed release 1.3 partition in spare cells and metal alone: three spare flops hold the bit in
the shadow, committed and active sets, and a spare NOR2 and INV hold the zoom view's trigger term off. No
cell is added, removed, moved or resized, and 22 nets are routed again (runs/r29_zoom_off_eco.rst). The top's
own layout is that of release 1.3, with the changed partition merged into its GDS. The RTL, model and bench
stay at release 1.3 in rtl/, model/ and tb/, and the change is kept as patches in eco/zoom_off/, which make
applies to a copy (build/zoom_off/src). The flow of release 1.3 is unchanged, so `make` still builds its
databases first.

The figures below come from one uninterrupted `make -j2 signoff FLOW_CORES=8` in a fresh clone of c7e2f96,
build/ a link to an empty folder and the locked files copied in, from 07:25 to 09:19 UTC on 2026-12-24
(runs/r30_closing_build.rst). It ended with `SIGNOFF PASS` on `rast_channel` (29 passed) and `aflao_rast`
(30) of release 1.3 and on `rast_channel_zoom_off` (30) and `aflao_rast_zoom_off` (31), frozen tables and ECO
goals passing, and with every project check passing on the ECO netlists. `signoff run --release` then passed on
both ECO configurations (31 and 32 passed). The commits after c7e2f96 add only records, documents, the
sign-off rows that `--record` wrote to runs/signoff.csv, and the generated copies doc/macro_map.inc and
doc/spare_islands.inc of that build. CI (`bash .ci/run`) passed at
c7e2f96 and again at a3e6788, the commit of these records, each in a fresh clone with an empty HOME: 9
passed, 0 failed.

Spares: the ECO used three `sg13g2_sdfrbpq_1` (partition islands 54, 53 and 49) and one `sg13g2_nor2_1` and
one `sg13g2_inv_1` (island 49), 5 of the partition's 928 spare cells. Left: 923 cells, with 55 of the 58
partition islands complete, and all 432 cells of the top's 27 islands (doc/integration.rst, Spare islands).

| release | commit | what changed | rebuild |
|---|---|---|---|
| 1.0 | 552a283 | first release, both levels signed off | `make -j2 signoff` in a clean clone of 552a283 |
| 1.1 | 242b7c2 | CLEAR packet of the command link, as a functional ECO on the routed 1.0 top | `make -j2 signoff` in a clean clone of 242b7c2 (builds 1.0, then the ECO) |
| 1.2 | 588d246 | CLEAR folded into the RTL; clock leaves sized, readout slots gated, partition tree balanced | `make -j2 signoff` in a clean clone of 588d246 |
| 1.3 | b242a08 | spare islands at both levels; views without the clock driving cell; spine balanced to the partition's mean | `make -j2 signoff` in a clean clone of b242a08 |
| 1.4 | c7e2f96 | CONTROL `zoom_off` as a metal-only ECO on the routed 1.3 partition, in five spare cells | `make -j2 signoff` in a clean clone of c7e2f96 (builds 1.3, then the ECO) |

Both columns of figures below come from the closing build of release 1.4, which builds and signs off release
1.3 first; the flat figures of release 1.3 are those of runs/r27_closing_build.rst. Slacks are given slow /
typical / fast, the worst of the three modes.

| target | required | release 1.3 | release 1.4 (`zoom_off`) | state |
|---|---|---|---|---|
| power on the workload, typical corner (`power_mw`) | at most 42.0 (partition), 188.0 (whole design) | 39.676 and 176.379 | 39.677 and 176.382; the partition 50.07 with the tied SRAM enables (an estimate on release 1.3, doc/integration.rst, Power) | met |
| clock network power (`clock_power_mw`) | within the budget of doc/specification.rst (10.5 in the partition, 6.5 at the top) | 9.803 (partition), 5.744 (top) | 9.804 (partition), 5.744 (top) | met |
| ECO: cells added, removed, moved, resized; nets rerouted | 0; at most 30 (partition, derived in signoff/rast_channel_zoom_off.toml), 0 (top) | - | 0, 0, 0, 0; 22 (partition) and 0 (top) | met |
| ECO frozen tables | no change | - | partition: base layers, placement, pins, pin order, outline, ports 0 changes; top: also netlist, clock tree and every layer 0 changes | met |
| testbench on RTL | all pass | 12 runs pass | 12 runs pass on the patched RTL and bench, the 4 new `zoom_off` tests appended to them; the locked bench, unpatched, passed on the patched RTL in the development run that wrote the patches | met |
| columns per cycle, dropped samples, readout, BIST cycles | 2.0, 0, 8,192, 11,000 | 2.0, 0, 8,192, 10,263 | 2.0, 0, 8,192, 10,263 on RTL and on the routed netlists (netlist bench with the new runs) | met |
| coverage and mutants | 90%; 85% of 30, 70% of 20 | partition 93.3% and 80%, top 90% and 90% | partition 90% and 85%, top 90% and 95%; lines 98.5%, branches 98.1% (partition) | met |
| setup, each level, sign-off | no violation | partition +0.207 / +1.558 / +2.291, top +0.259 / +1.772 / +2.650 ns | partition +0.207 / +1.558 / +2.291, top +0.259 / +1.772 / +2.650 ns | met |
| hold, each level, sign-off | no violation | partition +0.267 / +0.175 / +0.099, top +0.446 / +0.263 / +0.150 ns | partition +0.267 / +0.145 / +0.064 (new scan path into a spare flop), top +0.446 / +0.263 / +0.150 ns | met |
| flat timing across both levels | no violation | setup +0.071 / +1.612 / +2.515, hold +0.263 / +0.152 / +0.072 ns | setup +0.076 / +1.611 / +2.516, hold +0.234 / +0.113 / +0.039 ns (the same new scan path) | met |
| clock insertion / skew across both levels | 5.1 ns / 0.6 ns | 3.903 / 0.515 ns (slow) | 3.903 / 0.515 ns (slow); skew 0.353 typical, 0.258 fast | met |
| spine registers against partition registers, flat check | 0.15 ns (Clocking, Insertion delay and skew) | 0.065 / 0.078 / 0.067 ns | 0.065 / 0.078 / 0.067 ns | met |
| partition views' clock tree paths against an OpenSTA session of the routed partition | within 20 ps at each corner | 0.000 ns at each corner | 0.000 ns at each corner; written mean within 1 ps | met |
| spare islands, every register within 150 um of a full island | 150 um | 137.7 um (partition), 138.2 um (top) | 138.8 um (partition, 55 full islands of 58), 138.2 um (top) | met |
| hold buffers | under 10% of cell area | 5.80% partition, 0.41% top, 5.26% design | 5.80%, 0.41%, 5.26% | met |
| scan chains | at most 500 flops, within 10%, shift through all | 44 chains of 471 to 493 flops, shift through all | the three new flops stitched in: partition chains 471 to 474, 44 chains of 471 to 493, shift through all | met |
| outlines (`die_area_um2`) | at most 2,890,000 and 13,180,000 um2 | 2,883,125 and 13,174,300 | unchanged | met |
| IR drop | 1.5% per level | 0.038% and 0.074% | 0.038% and 0.074% | met |
| DRC and LVS, antenna | clean | clean at both levels; strict antenna deck clean | clean at both levels; the strict antenna deck finds no marker on either ECO GDS | met |
| four-state check, floorplan check | pass | pass | pass on the patched RTL and the ECO databases | met |
| hand-off views | built by make | built | built by `make views` from the ECO databases, with the mean sink arrival beside each view | met |

Open:

* `power-breakdown` and `power-corners` read the release 1.3 sign-off run of the partition, not the ECO's. The
  ECO changed the partition's power by 0.001 mW in sign-off.
* The new scan path from `u_window/g_view[0].even_position[23]` into the SCD pin of `spare_54_sdfrbpq_1_0`
  is the worst hold path of the partition and of the flat check at the fast corner: +0.064 ns in sign-off,
  +0.039 ns in the flat check. No spare buffer was spent on it, since it does not miss.
* The partition's clock skew in sign-off rose from 0.171 to 0.210 ns with the ECO; which sink pair sets it was
  not traced.
* The spine's delay stages are found from the spine tap by their drivers, joined to the supplies by
  `global_connect`, then marked dont_touch, and the top's tree stage stops if its repair changes them. The ECO
  rounds do not trace them again.
* The flat check's clock skew at the slow corner is 0.515 ns (limit 0.6 ns), because the spine sits at the
  partitions' mean and the partition's own spread (0.419 ns with the macros' BIST clock pins) sets the range.
* The top's backend constraints bound the test bypass from `rst_n` into the partitions at 20 ns, as sign-off's
  `shift` mode does; sign-off's own constraints are unchanged (runs/r25_views_spine.rst).
* Sign-off's power reads each SRAM's enable pins as independent, where the RTL ties `A_MEN` to `A_REN` and
  `B_MEN` to `B_WEN`. doc/integration.rst (Power) gives the partition's power at each corner both as sign-off
  reads it and with the tied enables, and a power plan should take the larger. The goals are judged on
  sign-off's figure.
* The kit's extra DRC rule decks (`extra_rules = false` over 10,000 cells), the density rules (no metal fill
  is drawn), and static IR drop from real supply pads are not judged by any run here.
* The flat check reads the kit's newer standard-cell Liberty (0.1.4) and sign-off the flow platform's copy
  (0.1.3), as in release 1.2 (runs/r14_port_reference.rst).
* Mutant survivors on the patched RTL: partition 28, 29, 32, 97, 98, 106 and top 0, 9, 18, 107 (runs/r30_closing_build.rst,
  matched to runs/r23_mutant_survivors.rst). All but top 9, 18 and 107 and partition 29 have a formal proof in
  tests/cases/mutant_proofs; p32 is new for release 1.4. `make mutant-proofs` runs on rtl/ (release 1.3); the
  proofs that read the patched files (p98, p0k, p32) passed on the patched RTL in a development run only. The
  reason for top 107 was written for release 1.3's expression, before the patch added the `zoom_off` term to it.
* The top's sign-off and the flat check differ by more than 50 ps on 24 of 28 worst slacks through the
  partition pins. Sign-off reads up to 0.280 ns more slack than the flat check (0.135 ns on hold at the fast
  corner); runs/r28_boundary_split.rst splits this by cause on release 1.3, and the closing build of release
  1.4 gave the same figures and library's part on the ECO's views. doc/integration.rst (Margin on partition
  arcs) gives the integrator 0.30 / 0.20 / 0.15 ns on partition arcs (slow / typical / fast). The paths were not
  read one by one on the ECO's views.

Release 1.3's own closing build is in runs/r27_closing_build.rst, release 1.2's in runs/r21_closing_build.rst,
release 1.1's in runs/r15_status_clear.rst, and release 1.0's in runs/r12_closing.rst. The sign-off figures of
the last full runs of each configuration are recorded in runs/signoff.csv.

Hand-off views
--------------

`make views` writes every view below from the released layout of each level, the `zoom_off` variant of
release 1.4, into build/handoff. `make signoff` runs it first, and adds the resolved constraints once sign-off has
run.

| view | path | make target |
|---|---|---|
| GDS (the top's with the four partitions merged) | build/handoff/LEVEL.gds | `views` |
| LEF abstract | build/handoff/LEVEL.lef | `views` |
| Liberty, slow, typical and fast (no driving cell on `clk`, on sign-off's extraction) | build/handoff/LEVEL_{slow,typ,fast}.lib | `views` |
| clock sinks beside each view: earliest, latest and mean arrival from `clk` | build/handoff/LEVEL_{slow,typ,fast}.clock | `views` |
| spare islands of both levels | build/handoff/spare_islands.rst (also doc/spare_islands.inc) | `views` |
| routed netlist | build/handoff/LEVEL.v | `views` |
| SPEF, each corner that sign-off extracts | build/handoff/LEVEL_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef | `views` |
| constraint sources of each mode | build/handoff/constraints/LEVEL.{func,bist,shift,clock,ports}.sdc | `views` |
| resolved SDC of each mode | build/handoff/LEVEL.{func,bist,shift}.sdc | `handoff-sdc` (after sign-off) |
| pin order by edge | build/handoff/LEVEL.pins | `views` |
| macro, BIST and scan map | build/handoff/macro_map.rst (also doc/macro_map.inc) | `views` |

LEVEL is `rast_channel` or `aflao_rast`. doc/integration.rst gives the clock assumption, the port and
partition budgets, the pin edges, the mode sequences and the macro map.

Documents
---------

| document | contents |
|---|---|
| doc/specification.rst | the specification: units, memory organisation, bank pipeline, readout, BIST, floorplan, clocking, derived sizes |
| doc/interface.rst | ports, registers, packets, beat format, outcomes where requests meet |
| doc/integration.rst | integration notes: clock insertion, port and partition budgets, pin order, reset and mode sequencing, macro to BIST and scan map |
| doc/design_review.rst | the design review findings, their fixes and covering runs |
| runs/ | the run table and the records of runs that decided something |

Tools
-----

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed
off. It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with
read_slang, OpenROAD, OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog,
SymbiYosys, Python 3 and `cmp`. `make model` needs the
Debian package rumur.

Commands
--------

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (bench, coverage and mutants through `signoff`, partition flow to placement with its spare islands, `signoff --early` on both levels, floorplan check and its bad inputs, the mode proofs) |
| `make` | builds both levels of release 1.3 to GDS, through both ECO rounds, then the release 1.4 ECO (`zoom_off`), and the hand-off views of release 1.4 in build/handoff/ |
| `make -j2 signoff` | everything `make` builds, `signoff` with `--record` on both levels of release 1.3 and on both release 1.4 configurations, the resolved SDCs, the project's own checks, the four-state check on the patched RTL and the netlist bench |
| `make checks` | the project's own post-layout checks on the released levels: flat timing with clock insertion, skew and the spine's share, the partition views' clock tree paths against an OpenSTA session, hold-buffer area, scan chains and scan shift, floorplan with the spare grid |
| `make checks-bad-input` | runs each of those checks on its bad input in tests/cases and passes only if each fails for its stated reason (all nine did on the closing build) |
| `make netlist-bench` | the patched bench's `bist`, `workload`, `status_clear` and four `zoom_off` tests on the released routed netlists of both levels together |
| `make rast_channel-zoom_off` | the metal-only ECO on the partition's release 1.3 hand-off (`zoom_off-sources`, `rast_channel-zoom_off_synth`, `aflao_rast-zoom_off` and the `*-zoom_off_abstract` targets build the rest of release 1.4) |
| `make mutant-proofs` | the formal proofs of mutant survivors of both levels, each with a bad-input variant that must fail |
| `make mode-proofs` | the formal proof behind the case analysis on the held BIST mode register in the top's constraints, with its bad-input variant |
| `make boundary-compare` | the worst slack through the partition pins in the top's sign-off timing and in the flat check, side by side |
| `make pictures` | the layout pictures in runs/pictures from the routed databases |
| `make bench` | the testbench on the RTL through `signoff --only lock,design,bench` |
| `make model` | the Murphi models of the bank pipeline and the readout messages (outside CI) |
| `make four-state` | the four-state reset check in Icarus |

Stages run as `make LEVEL-STAGE` (synth, floorplan, place, cts, route, finish, extract, eco, eco2, abstract,
zoom_off)
at `FLOW_CORES` threads, 8 by default. Runs repeat exactly only at the same thread count. `build/` is expected
to be a link to a folder under /var/cache on a development machine. A stage is redone only when the content of
its inputs changes, with paths taken relative to the checkout; `STAMP_LIST=1` lists the stages that would
run and runs none.
