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

![Routed aflao_rast, release 1.7, four partitions: SRAMs grey, cells by unit](runs/pictures/aflao_rast_merged.png)

Status
------

Release 1.7, the hand-off release at the 9.0 ns grade (111.1 MHz in `func` and `bist`, 40 ns in `shift`), is
signed off. One uninterrupted `make -j2 signoff FLOW_CORES=8` in a fresh clone of 38ac571 ended with
`SIGNOFF PASS` on both levels and both power goals met, and `signoff run --release` passed after it
(runs/r40_closing_build.rst), after the changes of runs/r36 to r39. Later commits add records, documents, margin
judgements on partition arcs and the density deck (runs/r41 to r43).
CI (`bash .ci/run`) passed at 61011ff, fresh clone, empty HOME: 10 passed, 0 failed.

Slacks are slow / typical / fast, worst of the three modes.

| target | required | release 1.7 | release 1.6 |
|---|---|---|---|
| workload power, typical corner (`power_mw`) | at most 46.6, 208.8 | 44.237, 196.987 | 44.368, 198.284 |
| clock network power (`clock_power_mw`) | at most 11.65, 7.21 | 11.106, 6.680 | 11.095, **7.425** |
| `acq_input` power | at most 2.72 (1.6: 2.44) | 2.559 | 2.567 |
| testbench on RTL | all pass | 12 runs pass, with the 4 `zoom_off` tests | same |
| columns per cycle, dropped samples, readout, BIST cycles | 2.0, 0, 8,192, at most 11,000 | 2.0, 0, 8,192, 10,263 on RTL and routed netlists | same |
| mutants | 85% of 30, 70% of 20 | partition 90% and 85%, top 90% and 90% | same |
| setup, sign-off | no violation | partition +0.151 / +1.425 / +2.052, top +0.122 / +1.259 / +1.902 ns | +0.118 / +1.389 / +2.026, +0.169 / +1.300 / +1.926 |
| hold, sign-off | no violation | partition +0.328 / +0.191 / +0.088, top +0.448 / +0.265 / +0.150 ns | +0.311 / +0.187 / +0.076, +0.451 / +0.265 / +0.150 |
| flat timing across both levels | no violation | setup +0.100 / +1.222 / +1.875, hold +0.328 / +0.191 / +0.095 ns | +0.131 / +1.266 / +1.892, +0.339 / +0.187 / +0.094 |
| clock insertion / skew, both levels | 5.1 / 0.6 ns | 3.786 / 0.271 ns (slow), skew 0.181 / 0.136 ns | 3.782 / 0.388, 0.282 / 0.216 |
| top's own skew (`clock_skew_ns`) | 0.6 ns | 0.128 ns | 0.232 |
| spine against partition registers | 0.15 ns | 0.027 / 0.042 / 0.035 ns | 0.032 / 0.055 / 0.048 |
| views' clock tree paths against OpenSTA | within 20 ps | 0.000 ns, each corner | same |
| spare islands complete, reach | every island, 150 um | 55 and 29 islands, 137.7 and 138.8 um | same |
| hold buffers | under 10% of cell area | 5.50% partition, 1.17% top, 5.06% design | 7.21%, 1.03%, 6.59% |
| scan chains | at most 500 flops, within 10% | 10 of 472 to 473 and 44 of 472 to 493, shift through all | same |
| outlines, IR drop | 2,890,000 and 13,180,000 um2, 1.5% | 2,883,125 and 13,174,300 um2, 0.046% and 0.097% | same, 0.046% and 0.098% |
| DRC, LVS, antenna, strict antenna deck | clean | clean | clean |
| four-state check, floorplan check | pass | pass | pass |

Open:

* The kit's extra DRC rules run outside sign-off (`make drc-extra`). On this release's GDS the partition has no
  marker (3 h 15 min). The top's maximal deck, flat on one thread as sign-off runs it, has not ended in any run
  (at most 3 h 12 min; a probe ended one run), so the top's extra rules are not judged
  (runs/r42_top_extra_rules.rst).
* The views cannot carry the 5% derate: the top's sign-off is up to 0.39 ns (setup) and 0.26 ns (hold) more
  optimistic into the partitions than the flat check. doc/integration.rst (Margin on partition arcs) gives
  0.40 / 0.25 / 0.15 ns on setup and 0.30 / 0.20 / 0.15 ns on hold, against which `make boundary-paths` judges
  `func` and `bist`.
* The two `acq_input` stages of each route sit together near the partition pins, where the specification puts
  the first at the corridor's end (runs/r38_acq_input_power.rst).
* The block draws no fill: Activ, Metal1 to Metal5 and both top metals lie under the kit's minimum densities
  (runs/r43_density.rst). Static IR drop from real supply pads is judged by no run.
* Dummy loads left at `buf_16` beside `buf_4` clock leaves cost 1.86 mW; not changed in this layout
  (runs/r41_open_items.rst).
* Sign-off's power treats the tied SRAM enables (`A_MEN` and `A_REN`, `B_MEN` and `B_WEN`) as independent; a
  power plan should take the larger figure of doc/integration.rst (Power).
* Top mutant 106 survives the locked bench, for the reason in runs/r31_liberty_rebuild.rst.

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
