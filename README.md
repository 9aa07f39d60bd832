Aflao-RAST
==========

Aflao-RAST is the display engine of a four-channel oscilloscope acquisition ASIC. Each channel's stream of
four 8-bit samples per cycle (400 MS/s) is drawn into two persistence planes, a main view through a peak
decimator and a zoom view through a polyphase interpolator, each 256 columns by 64 rows of 4-bit saturating
hit counts. The planes are read and cleared onto a 64-bit link for the display memory controller. The block
is built in IHP SG13G2 at 100 MHz with OpenROAD-flow-scripts, as the top level `aflao_rast` with one
hardened partition, `rast_channel`, placed four times. Each partition holds four 1024x32 two-port SRAMs, one
per bank, with memory BIST and full scan.

![Routed aflao_rast of release 1.6 with its four partitions: SRAMs grey, cells coloured by unit](runs/pictures/aflao_rast_merged.png)

Status
------

Release 1.6, the 9.0 ns grade (111.1 MHz in `func` and `bist`, 40 ns in `shift`), is signed off, with two top
unit power budgets open (below). One uninterrupted `make -j2 signoff FLOW_CORES=8` in a fresh clone of 9b55547
ended with `SIGNOFF PASS` on both levels with both power goals met, and `signoff run --release` passed after it
(runs/r35_closing_build.rst). Release 1.5 at 9.0 ns failed on `ro_ready` and on the partition's BIST inputs
(runs/r33_grade_9ns.rst). The fixes add no register, and the partition's clock tree lost its port repeater and
88 `buf_16` (runs/r34_grade_rebuild.rst). Later commits hold records and documents and fix the boundary figures'
path group. Release 1.5 rebuilds from 39103d5 against its 10 ns limits (doc/releases.rst). CI (`bash .ci/run`)
passed at 942986f, fresh clone, empty HOME: 10 passed, 0 failed.

Slacks are given slow / typical / fast, the worst of the three modes.

| target | required (1.6) | release 1.6, 9.0 ns | release 1.5, 10 ns |
|---|---|---|---|
| workload power, typical corner (`power_mw`) | at most 46.6, 208.8 (1.5: 42.0, 188.0) | 44.368, 198.284 | 40.349, 179.093 |
| clock network power (`clock_power_mw`) | at most 11.65, 7.21 (1.5: 10.5, 6.5) | 11.095, **7.425** | **10.526**, 5.700 |
| testbench on RTL | all pass | 12 runs pass, with the 4 `zoom_off` tests | same |
| columns per cycle, dropped samples, readout, BIST cycles | 2.0, 0, 8,192, at most 11,000 | 2.0, 0, 8,192, 10,263 on RTL and routed netlists | same |
| mutants | 85% of 30, 70% of 20 | partition 90% and 85%, top 90% and 90% | 90% and 85%, 90% and 95% |
| setup, sign-off | no violation | partition +0.118 / +1.389 / +2.026, top +0.169 / +1.300 / +1.926 ns | +0.178 / +1.508 / +2.246, +0.176 / +1.689 / +2.570 |
| hold, sign-off | no violation | partition +0.311 / +0.187 / +0.076, top +0.451 / +0.265 / +0.150 ns | +0.317 / +0.186 / +0.101, +0.451 / +0.264 / +0.151 |
| flat timing across both levels | no violation | setup +0.131 / +1.266 / +1.892, hold +0.339 / +0.187 / +0.094 ns | +0.171 / +1.654 / +2.544, +0.319 / +0.186 / +0.101 |
| clock insertion / skew, both levels | 5.1 / 0.6 ns | 3.782 / 0.388 ns (slow), skew 0.282 / 0.216 ns | 3.892 / 0.381 ns, 0.252 / 0.181 |
| spine against partition registers | 0.15 ns | 0.032 / 0.055 / 0.048 ns | 0.017 / 0.039 / 0.035 |
| views' clock tree paths against OpenSTA | within 20 ps | 0.000 ns at each corner | same |
| spare islands complete, reach | every island, 150 um | 55 and 29 islands, 137.7 and 138.8 um | 55 and 27, 137.7 and 137.0 |
| hold buffers | under 10% of cell area | 7.21% partition, 1.03% top, 6.59% design | 5.36%, 0.86%, 4.91% |
| scan chains | at most 500 flops, within 10% | 10 of 472 to 473 and 44 of 472 to 493, shift through all | same |
| outlines (`die_area_um2`) | at most 2,890,000 and 13,180,000 | 2,883,125 and 13,174,300 | same |
| IR drop | 1.5% per level | 0.046% and 0.098% | 0.042% and 0.086% |
| DRC, LVS, antenna, strict antenna deck | clean | clean | clean |
| four-state check, floorplan check | pass | pass | pass |
| hand-off views | built by make | built | built |

Open:

* The top's clock network draws 7.425 mW against its 7.21 mW budget, and `acq_input` 2.567 mW against 2.44 mW
  (doc/specification.rst, Power), while the design stays 10.5 mW under its goal. The spine tree carries 97
  dummy loads (27 of them `sg13g2_buf_16`) against 29 in release 1.5. `acq_input` was over its budget in release
  1.5 too (2.454 against 2.2 mW), which that release did not report. No fix has been tried.
* The views cannot carry the 5% derate, so the top's sign-off reads up to 0.27 ns more hold slack into the
  partitions than the flat check (read path by path). doc/integration.rst (Margin on partition arcs) gives the
  integrator 0.30 / 0.20 / 0.15 ns on hold and 0.20 / 0.15 / 0.10 ns on setup.
* The kit's extra DRC rules are left out of the sign-off configurations for their run time. On this release's
  GDS `make drc-extra` had not ended on either level after 3 h (no marker in the decks that had ended,
  runs/r35_closing_build.rst). Density rules (no fill is drawn) and static IR drop from real supply
  pads are judged by no run.
* Sign-off's power treats the SRAM enables as independent, where the RTL ties `A_MEN` to `A_REN` and `B_MEN`
  to `B_WEN`. A power plan should take the larger figure of doc/integration.rst (Power).
* Top mutant 106 (release 1.5's 107) survives the locked bench, and its reason is in runs/r31_liberty_rebuild.rst.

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
| `bash .ci/run` | the test command: `make ci` (bench, coverage and mutants through `signoff`, partition flow to placement with its spare islands, `signoff --early` on both levels, floorplan check and its bad inputs, mode and RTL equivalence proofs, open-input bad input) |
| `make` | both levels to GDS through both ECO rounds, and the hand-off views in build/handoff/ |
| `make -j2 signoff` | `make`, `signoff --record` on both levels, strict antenna, SDCs, checks, boundary comparison, mode proofs, four-state, netlist bench, power |
| `make checks` | flat timing, clock and spine share, views against OpenSTA, hold buffers, scan, floorplan |
| `make checks-bad-input` | each check on its bad input in tests/cases, which must fail |
| `make netlist-bench` | `bist`, `workload`, `status_clear` and the four `zoom_off` tests on the routed netlists of both levels |
| `make mutant-proofs`, `make mode-proofs`, `make rtl-equiv` | formal proofs of mutant survivors, of the top's mode case analysis and of the late-input rewrite against release 1.5, each with a bad input that must fail |
| `make boundary-compare` | worst slack through the partition pins, top sign-off against the flat check |
| `make drc-extra` | the kit's extra DRC rules on the GDS of each level, outside sign-off's run |
| `make liberty-compare` | cells and pins of the standard-cell Liberty against the platform's older copy and the cells' LEF |
| `make bench`, `four-state`, `model`, `pictures` | bench on RTL, four-state reset check, Murphi models (outside CI), layout pictures |

Stages run as `make LEVEL-STAGE` (synth, floorplan, place, cts, route, finish, extract, eco, eco2, abstract)
at `FLOW_CORES` threads, 8 by default, and repeat exactly only at the same thread count. `build/` is expected to
be a link to a folder under /var/cache. A stage is redone only when the content of its inputs changes, with
paths relative to the checkout, and `STAMP_LIST=1` lists the stages that would run.
