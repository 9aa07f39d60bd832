Aflao-RAST
==========

Aflao-RAST is the display engine of a four-channel oscilloscope acquisition ASIC. Each channel's stream of
four 8-bit samples per cycle (400 MS/s) is drawn into two persistence planes, a main view through a peak
decimator and a zoom view through a polyphase interpolator, each 256 columns by 64 rows of 4-bit saturating
hit counts. The planes are read and cleared onto a 64-bit link for the display memory controller. The block
is built in IHP SG13G2 at 100 MHz with OpenROAD-flow-scripts, as the top level `aflao_rast` with one
hardened partition, `rast_channel`, placed four times. Each partition holds four 1024x32 two-port SRAMs, one
per bank, with memory BIST and full scan.

![Routed aflao_rast of release 1.5 with its four partitions: SRAMs grey, cells coloured by unit](runs/pictures/aflao_rast_merged.png)

Status
------

The head of this branch is release 1.6, the 9.0 ns grade (111.1 MHz in `func` and `bist`), and it is not yet
signed off: its limits are locked at 9.0 ns with power goals of 46.6 and 208.8 mW, and its closing build has not
ended. Release 1.5 timed at 9.0 ns failed on `ro_ready` into the readout registers and on the partition's BIST
inputs (runs/r33_grade_9ns.rst), and the changes for both and for the partition's clock tree are in
runs/r34_grade_rebuild.rst. The table below is release 1.5, signed off at 10 ns from one uninterrupted
`make -j2 signoff FLOW_CORES=8` in a fresh clone of 39103d5 (runs/r32_closing_build.rst), and it stays
buildable and signed off against its own 10 ns limits from that commit (doc/releases.rst). CI passed at
a8ce3fe, the release 1.5 records commit.

Slacks are given slow / typical / fast, the worst of the three modes.

| target | required | release 1.5 | release 1.4 |
|---|---|---|---|
| workload power, typical corner (`power_mw`) | at most 42.0 (partition), 188.0 (design) | 40.349, 179.093 | 39.677, 176.382 |
| clock network power (`clock_power_mw`) | at most 10.5 (partition), 6.5 (top) | **10.526**, 5.700 | 9.804, 5.744 |
| testbench on RTL | all pass | 12 runs pass, with the 4 `zoom_off` tests | same |
| columns per cycle, dropped samples, readout, BIST cycles | 2.0, 0, 8,192, at most 11,000 | 2.0, 0, 8,192, 10,263 on RTL and routed netlists | same |
| mutants | 85% of 30, 70% of 20 | partition 90% and 85%, top 90% and 95% | same |
| setup, sign-off | no violation | partition +0.178 / +1.508 / +2.246, top +0.176 / +1.689 / +2.570 ns | +0.207 / +1.558 / +2.291, +0.259 / +1.772 / +2.650 |
| hold, sign-off | no violation | partition +0.317 / +0.186 / +0.101, top +0.451 / +0.264 / +0.151 ns | +0.267 / +0.145 / +0.064, +0.446 / +0.263 / +0.150 |
| flat timing across both levels | no violation | setup +0.171 / +1.654 / +2.544, hold +0.319 / +0.186 / +0.101 ns | +0.076 / +1.611 / +2.516, +0.234 / +0.113 / +0.039 |
| clock insertion / skew, both levels | 5.1 / 0.6 ns | 3.892 / 0.381 ns (slow), skew 0.252 / 0.181 ns | 3.903 / 0.515 ns (slow) |
| spine against partition registers | 0.15 ns | 0.017 / 0.039 / 0.035 ns | 0.065 / 0.078 / 0.067 |
| views' clock tree paths against OpenSTA | within 20 ps | 0.000 ns at each corner | same |
| spare islands complete, reach | every island, 150 um | 55 and 27 islands, 137.7 and 137.0 um | 58 and 27, 138.8 and 138.2 |
| hold buffers | under 10% of cell area | 5.36% partition, 0.86% top, 4.91% design | 5.80%, 0.41%, 5.26% |
| scan chains | at most 500 flops, within 10% | 10 of 472 to 473 and 44 of 472 to 493, shift through all | 44 of 471 to 493 |
| outlines (`die_area_um2`) | at most 2,890,000 and 13,180,000 | 2,883,125 and 13,174,300 | same |
| IR drop | 1.5% per level | 0.042% and 0.086% | 0.038% and 0.074% |
| DRC, LVS, antenna, strict antenna deck | clean | clean | clean |
| four-state check, floorplan check | pass | pass | pass |
| hand-off views | built by make | built | built |

Open:

* The partition's clock network draws 10.526 mW against its 10.5 mW budget (doc/specification.rst, Power),
  while the partition's total stays 1.65 mW under its goal. The tree has 54 more buffers than in release 1.4,
  mostly `sg13g2_buf_16` in inner levels (runs/r31_liberty_rebuild.rst). No fix has been tried yet.
* The top's sign-off reads up to 0.188 ns more slack than the flat check on partition arcs, because the views
  cannot carry the 5% derate. doc/integration.rst (Margin on partition arcs) gives the integrator 0.20 / 0.15 /
  0.10 ns on setup and 0.20 / 0.15 / 0.15 ns on hold, derived from the release 1.5 build.
* The kit's extra DRC rules are left out of the sign-off configurations, because they take 93 min on the
  partition and 2 h 27 min on the top (release 1.4's GDS, no marker). `make drc-extra` runs them: no marker on
  the release 1.5 partition, and the top's run had not ended (runs/r32_closing_build.rst). Density rules (no fill is drawn) and static IR drop from real supply pads are
  judged by no run.
* Sign-off's power treats the SRAM enables as independent, where the RTL ties `A_MEN` to `A_REN` and `B_MEN`
  to `B_WEN`. A power plan should take the larger figure of doc/integration.rst (Power).
* Top mutant 107 survives the locked bench, and its reason is in runs/r31_liberty_rebuild.rst. A mutant
  proof's harness that leaves a new input unconnected is not caught by the proof flow.

Documents
---------

| document | contents |
|---|---|
| doc/specification.rst | units, pipelines, readout, BIST, floorplan, clocking, derived sizes |
| doc/interface.rst | ports, registers, packets, beats, where requests meet |
| doc/integration.rst | clock, budgets, margins, Liberty, pins, modes, maps, hand-off views |
| doc/design_review.rst | review findings, fixes and covering runs |
| doc/releases.rst | release history and how to rebuild each release |
| runs/ | run table and records, sign-off rows (runs/signoff.csv) |

Tools
-----

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off.
It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with
read_slang, OpenROAD, OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog,
SymbiYosys, Python 3 and `cmp`. `make model` needs the Debian package rumur.

Commands
--------

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (bench, coverage and mutants through `signoff`, partition flow to placement with its spare islands, `signoff --early` on both levels, floorplan check and its bad inputs, the mode proofs) |
| `make` | both levels to GDS through both ECO rounds, and the hand-off views in build/handoff/ |
| `make -j2 signoff` | `make`, `signoff --record` on both levels, strict antenna, SDCs, checks, boundary comparison, mode proofs, four-state, netlist bench, power |
| `make checks` | flat timing, clock and spine share, views against OpenSTA, hold buffers, scan, floorplan |
| `make checks-bad-input` | each check on its bad input in tests/cases, which must fail |
| `make netlist-bench` | `bist`, `workload`, `status_clear` and the four `zoom_off` tests on the routed netlists of both levels |
| `make mutant-proofs`, `make mode-proofs` | formal proofs of mutant survivors and of the top's mode case analysis, each with a bad input that must fail |
| `make boundary-compare` | worst slack through the partition pins, top sign-off against the flat check |
| `make drc-extra` | the kit's extra DRC rules on the GDS of each level, outside sign-off's run |
| `make liberty-compare` | cells and pins of the standard-cell Liberty against the platform's older copy and the cells' LEF |
| `make bench`, `four-state`, `model`, `pictures` | bench on RTL, four-state reset check, Murphi models (outside CI), layout pictures |

Stages run as `make LEVEL-STAGE` (synth, floorplan, place, cts, route, finish, extract, eco, eco2, abstract)
at `FLOW_CORES` threads, 8 by default, and repeat exactly only at the same thread count. `build/` is expected to
be a link to a folder under /var/cache. A stage is redone only when the content of its inputs changes, with
paths relative to the checkout, and `STAMP_LIST=1` lists the stages that would run.
