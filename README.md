Aflao-RAST
==========

Aflao-RAST is the display engine of a four-channel oscilloscope acquisition ASIC. Each channel's stream of
four 8-bit samples per cycle (400 MS/s) is drawn into two persistence planes, a main view through a peak
decimator and a zoom view through a polyphase interpolator, each 256 columns by 64 rows of 4-bit saturating
hit counts. The planes are read and cleared onto a 64-bit link for the display memory controller. The block
is built in IHP SG13G2 at 100 MHz with OpenROAD-flow-scripts, as the top level `aflao_rast` with one
hardened partition, `rast_channel`, placed four times. Each partition holds four 1024x32 two-port SRAMs, one
per bank, with memory BIST and full scan.

![rast_channel routed: macros grey, standard cells coloured by unit (bank pipelines and collars at the macro pin fields, window control, interpolator and rasterizer in the east region)](runs/pictures/rast_channel_routed.png)

![aflao_rast routed: the four partitions grey, the spine's units coloured (readout engine purple, command decoder green, acquisition input orange, BIST controller red)](runs/pictures/aflao_rast_routed.png)

Status
------

The partition `rast_channel` is signed off: `signoff run signoff/rast_channel.toml` ends in `SIGNOFF PASS`
on its routed layout (second ECO round), with the RTL of commit d485a6a and the flow of commit 38b3cce
(runs/r06_channel_eco.rst). The top `aflao_rast` is routed, repaired by two ECO rounds and merged with the four partitions to GDS, and not signed off: its last `signoff` run (flow of commit 630332a, runs/r07_top_signoff.rst) fails on three capacitance pins at the slow corner and passes the other 29 checks. The RTL is frozen at
commit d485a6a, as the specification states. CI (`bash .ci/run`) passed 7 of 7 steps in a fresh clone
with an empty HOME on commit 630332a, at 4 threads. Figures below name their run; open items with their figures are in
signoff/pending.

| target | required | measured | state |
|---|---|---|---|
| testbench on RTL, 12 runs | all pass | 12 of 12 pass, also from random power-up states (sign-off bench check, both levels) | closed |
| columns per cycle per plane (`bench_plane_columns_per_cycle`) | at least 2.0 | 2.0 | closed |
| dropped samples (`bench_dropped_samples`) | 0 | 0 | closed |
| readout, first to last beat (`bench_readout_cycles`) | at most 8,192 | 8,192 | closed |
| BIST run (`bench_mbist_cycles`) | at most 11,000 | 10,263 | closed |
| RTL coverage, lines and branches | 90% | passed (`signoff` coverage, in CI) | closed |
| mutants caught | 85% of 30, 70% of 20 control | passed at both levels; the partition run's survivors are listed below | closed |
| partition size | about 16,000 cells (estimate), 32,000 ceiling | 24,586 synthesized cells (`synth_cells`, sign-off size check passed) | over the estimate, inside the ceiling |
| top size | about 12,000 cells (estimate), 24,000 ceiling | 8,504 synthesized cells | within the estimate |
| setup and hold, func, bist and shift, slow and fast | no violation | partition +0.167 ns / +0.101 ns; top +0.386 ns / +0.150 ns (sign-off, each level through its own views) | closed at both levels |
| flat timing across both levels | no violation | `make checks`, sign-off exports of both levels, four partition copies: func and bist setup +0.300 ns, hold +0.235 ns (slow) and +0.067 ns (fast); shift setup +13.656 ns, hold +0.235 / +0.067 ns; no unannotated net; worst boundary-crossing hold +0.348 ns (fast, shift) | closed |
| clock insertion delay / skew across both levels | 5.1 ns / 0.6 ns | latest sink 3.781 ns (a macro clock pin of `u_channel2`), skew 0.417 ns over 20,897 sinks at the slow corner; 1.741 ns and 0.201 ns at the fast corner (`make checks`) | closed |
| partition clock pin to latest sink (plan share) | 2.3 ns | 1.99 ns (`max_clock_tree_path` of the partition's slow view; flat, the partition sinks arrive 3.36 to 3.78 ns after the top's `clk` pin) | closed |
| hold buffers | under 10% of cell area | partition 4.86%, top 0.42%, whole design 4.46% (`make checks`) | closed |
| scan chains | at most 500 flops, within 10% | partition 10 chains of 471 to 472 flops, top 4 chains of up to 493, 44 chains of 471 to 493 over the whole design, each inside its level (`make checks`); scan shift simulation passes through all 10 chains of the partition's netlist and all 44 of the whole design (Verilator, kit cell models) | closed |
| outline, utilization, channels, pins (floorplan check on the routed databases) | the specification's floorplan | `make checks`, all items pass: partition core 2,057 x 1,376 um at 52.0% utilization at floorplan (aspect 1.495), banks in their planned corners; top with the four copies at their planned corners and orientations, spine 275.0 um, channels 45.4 um, edge margins 40.0, 40.0, 49.6 and 50.4 um, acquisition pins 35, 35 and 70 per corridor; standard cells 32.7% of the partition's core and about 15% of the top's (flow reports) | closed |
| slew, capacitance and fanout | Liberty's and the SDC's limits | partition passes; top: 3 pins over capacitance at the slow corner (641 and 603 fF against 600 on `ro_data` port buffers, 323 fF against 300 on a delay cell) | open for the top |
| static IR drop | 1.5% per level | partition and top pass the sign-off ir check (ideal supplies at each level's top pins) | closed |
| DRC and LVS | clean | partition: main, back-end and well decks and LVS clean; top: main, back-end and well decks clean, LVS clean, with each partition taken from its own passing run | closed |
| hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) | built by `make` | every view of both levels was written by the stage targets (`make rast_channel-abstract`, and the top's stages) in build/LEVEL/results/ihp-sg13g2/LEVEL/eco2; `make views`, which copies them to build/handoff, was not run in this state, since it would first run the partition's ECO rounds again | open |

Not judged by any run here: the kit's extra DRC rule decks (left out by `extra_rules = false`, as the
release bar does for designs of over 10,000 cells), the density rules (no metal fill is drawn), the
stricter antenna deck on the top's GDS, and static IR drop from real supply pads (each level is fed at its
own top-layer pins).

Weaknesses found and not yet removed:

* The partition's mutant run kept 8 survivors (3 general, 5 control): the write arbiter's `partner == 0`
  and `bank_overflow != 0` stuck at 0, the bank pipeline's `read0` never reset and `!op_clear` stuck at 1,
  the readout buffer's `return_slot` never reset and bit 2 of `return_slot & same_slot` stuck at 0, the
  configuration's `idle_held_count` never reset, and a collar reset inverted in the committed gate's
  enable. The check passes its bar, but each survivor still needs a test (runs/r06_channel_eco.rst lists
  them as printed).
* flow/common/eco.tcl changed after the partition's two ECO rounds ran, in code that runs at the top only (`ECO_REROUTE_RULED_NETS`, `ECO_SIZE_PORT_BUFFERS`), so `make` will run those rounds again. A rerun of the first round with an unchanged script gave a byte-identical database, but the rerun with the current script has not been done.
* The ECO's port-buffer sizing stops as soon as the capacitance report's listed pins are not port drivers, which left `output1992` at its limit (runs/r07_top_signoff.rst).

The figures of the last full sign-off runs are recorded in runs/signoff.csv.

Documents
---------

| document | contents |
|---|---|
| doc/specification.rst | the specification: units, memory organisation, bank pipeline, readout, BIST, floorplan, clocking, derived sizes |
| doc/interface.rst | ports, registers, packets, beat format, outcomes where requests meet |
| doc/integration.rst | integration notes: clock assumption, budgets, reset and mode sequencing, macro to BIST and scan map |
| doc/design_review.rst | the design review findings, their fixes and covering runs |
| runs/ | the run table and the records of runs that decided something |

Tools
-----

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed
off. It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with
read_slang, OpenROAD, OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and
Python 3. `make model` needs the Debian package rumur.

Commands
--------

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (bench, coverage and mutants through `signoff`, partition flow to global placement, `signoff --early` on both levels, floorplan check and its bad inputs) |
| `make` | builds both levels to GDS, through both ECO stages, and the hand-off views in build/handoff/ (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | everything `make` builds, then `signoff` at both levels and the project's own checks |
| `make checks` | the project's own post-layout checks on the routed levels: flat timing with clock insertion and skew, hold-buffer area, scan chains and scan shift, floorplan |
| `make checks-bad-input` | runs each of those checks on its bad input in tests/cases and passes only if each fails for its stated reason (all six did on the layouts above) |
| `make pictures` | the layout pictures in runs/pictures from the routed databases |
| `make bench` | the testbench on the RTL through `signoff --only lock,design,bench` |
| `make model` | the Murphi models of the bank pipeline and the readout messages (outside CI) |
| `make four-state` | the four-state reset check in Icarus |

Stages run as `make LEVEL-STAGE` (synth, floorplan, place, cts, route, finish, extract, eco, abstract, and
`rast_channel-eco2`) at `FLOW_CORES` threads, 8 by default. Runs repeat exactly only at the same thread
count. `build/` is expected to be a link to a folder under /var/cache on a development machine. A stage is
redone only when the content of its inputs changes.
