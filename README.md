Aflao-RAST
==========

Aflao-RAST is the display engine of a four-channel oscilloscope acquisition ASIC. Each channel's stream of
four 8-bit samples per cycle (400 MS/s) is drawn into two persistence planes, a main view through a peak
decimator and a zoom view through a polyphase interpolator, each 256 columns by 64 rows of 4-bit saturating
hit counts. The planes are read and cleared onto a 64-bit link for the display memory controller. The
specification asks for 100 MHz, and the block is signed off at its 9.0 ns grade (111.1 MHz). It is built in IHP
SG13G2 with OpenROAD-flow-scripts, as the top level `aflao_rast` with one hardened partition, `rast_channel`,
placed four times. Each partition holds four 1024x32 two-port SRAMs, one
per bank, with memory BIST and full scan.

![Routed aflao_rast, release 1.8, four partitions: SRAMs grey, cells by unit](runs/pictures/aflao_rast_merged.png)

Status
------

Release 1.8 (9.0 ns grade: 111.1 MHz in `func` and `bist`, 40 ns in `shift`) mends a readout of 8,193 cycles
while channel 0 draws at 16.0 and gives `rst_n` a window in scan test. Both levels were built again from RTL.
`make -j2 signoff FLOW_CORES=8` in a fresh clone of ff65c1e gave `SIGNOFF PASS` on both levels and both power
goals met, and `--release` and `signoff lock` passed, but it stopped in `make boundary-paths` against release
1.7's margins on partition arcs, which were then derived again by their rule (8e0c68b). A second closing build
at 9cabfe1 gave identical routed databases, `SIGNOFF PASS` on both levels, and ended with exit status 0, every
check and margin judgement passing (runs/r44_closing_build.rst).
CI (`bash .ci/run`) passed at 485ee03, fresh clone, empty HOME: 10 passed, 0 failed.

Slacks are slow / typical / fast, worst of the three modes. Figures from the closing builds of ff65c1e and 9cabfe1.

| target | required | release 1.8 | release 1.7 |
|---|---|---|---|
| workload power, typical (`power_mw`) | at most 46.6, 208.8 | 44.351, 197.332 | 44.237, 196.987 |
| clock network power (`clock_power_mw`) | at most 11.65, 7.21 | 11.171, 6.608 | 11.106, 6.680 |
| `acq_input` power | at most 2.72 | 2.451 | 2.559 |
| testbench on RTL | all pass | 12 runs pass, with `readout_drawing` | 12 runs |
| columns per cycle, dropped samples, readout, BIST cycles | 2.0, 0, 8,192, at most 11,000 | 2.0, 0, 8,192, 10,263 on RTL and routed netlists | same |
| mutants | 85% of 30, 70% of 20 | partition 90% and 80%, top 90% and 95% | 90% and 85%, 90% and 90% |
| setup, sign-off | no violation | partition +0.139 / +1.392 / +2.028, top +0.153 / +1.375 / +1.992 ns | +0.151 / +1.425 / +2.052, +0.122 / +1.259 / +1.902 |
| hold, sign-off | no violation | partition +0.314 / +0.187 / +0.075, top +0.450 / +0.264 / +0.150 ns | +0.328 / +0.191 / +0.088, +0.448 / +0.265 / +0.150 |
| flat timing across both levels | no violation | setup +0.138 / +1.308 / +1.935, hold +0.315 / +0.187 / +0.101 ns | +0.100 / +1.222 / +1.875, +0.328 / +0.191 / +0.095 |
| clock insertion / skew, flat | 5.1 / 0.6 ns | 3.824 / 0.295 ns (slow) | 3.786 / 0.271 |
| top's own skew (`clock_skew_ns`) | 0.6 ns | 0.095 ns | 0.128 |
| hold buffers | under 10% of cell area | 5.44% partition, 1.13% top, 5.01% design | 5.50%, 1.17%, 5.06% |
| scan chains | at most 500 flops, within 10% | 10 of 472 to 473 and 44 of 472 to 493, shift through all | same |
| outlines, IR drop | 2,890,000 and 13,180,000 um2, 1.5% | 2,883,125 and 13,174,300 um2, 0.045% and 0.116% | same, 0.046% and 0.097% |
| DRC, LVS, antenna, strict antenna deck | clean | clean | clean |
| four-state check, floorplan check, mode proofs | pass | pass | pass |

Open:

* The kit's extra DRC rules run outside sign-off (`make drc-extra`). On release 1.8's GDS the partition has no
  marker (3 h 27 min). The top's maximal deck has not ended in any run (at
  most 3 h 53 min), so the top's extra rules are not judged (runs/r42_top_extra_rules.rst).
* The views cannot carry the 5% derate: the top's sign-off is up to 0.39 ns (setup) and 0.33 ns (hold) more
  optimistic into the partitions than the flat check. doc/integration.rst (Margin on partition arcs) gives
  0.40 / 0.25 / 0.20 ns on setup and 0.35 / 0.20 / 0.15 ns on hold, which `make boundary-paths` judges.
* Partition mutant 108 survives the locked bench, with no proof yet (runs/r44); top 107 for the reason in
  runs/r31_liberty_rebuild.rst.
* The two `acq_input` stages of each route sit together near the partition pins, where the specification puts
  the first at the corridor's end (runs/r38_acq_input_power.rst).
* No fill is drawn (minimum densities unmet, runs/r43_density.rst); IR drop from real supply pads is not run.
* Dummy loads at `buf_16` beside `buf_4` clock leaves cost 1.86 mW (runs/r41_open_items.rst).
* Sign-off's power treats the tied SRAM enables as independent; use the larger figure of doc/integration.rst
  (Power).

flow/common/metal_eco.tcl, the metal-only ECO method, is outside the build and CI; it runs at c7e2f96
(release 1.4, runs/r29_zoom_off_eco.rst).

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
| `bash .ci/run` | the test command: `make ci` (bench, coverage, mutants, partition to placement, `signoff --early` on both levels, floorplan check, proofs, bad inputs) |
| `make` | both levels to GDS through both ECO rounds, and the hand-off views in build/handoff/ |
| `make -j2 signoff` | `make`, `signoff --record` on both levels, strict antenna, SDCs, checks, boundary comparison and paths, proofs, four-state, netlist bench, power |
| `make checks` | flat timing, clock and spine share, views against OpenSTA, hold buffers, hold cells, scan, floorplan |
| `make checks-bad-input` | each check on its bad input in tests/cases, which must fail |
| `make netlist-bench` | `bist`, `workload`, `status_clear` and `zoom_off` tests on the routed netlists |
| `make mutant-proofs`, `make mode-proofs`, `make rtl-equiv` | proofs of mutant survivors, the top's mode case analysis and the late-input rewrite, each with a bad input |
| `make boundary-compare`, `boundary-paths` | slack through the partition pins, top sign-off against flat, worst and path by path against the margins |
| `make unit-power` | `acq_input` power by part |
| `make drc-extra`, `make density` | the kit's extra DRC rules and density deck on the GDS of each level, outside sign-off's run |
| `make liberty-compare` | standard-cell Liberty against the platform's older copy and the cells' LEF |
| `make bench`, `four-state`, `model`, `pictures` | bench on RTL, four-state reset check, Murphi models (outside CI), layout pictures |

Stages run as `make LEVEL-STAGE` (synth, floorplan, place, cts, route, finish, extract, eco, eco2, abstract)
at `FLOW_CORES` threads (8), and repeat exactly only at that count. `build/` should link to a folder under
/var/cache. A stage is redone only when its inputs' content changes, and `STAMP_LIST=1` lists what would run.
