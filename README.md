Aflao-RAST
==========

Aflao-RAST is the display engine of a four-channel oscilloscope acquisition ASIC. Each channel's stream of
four 8-bit samples per cycle (400 MS/s) is drawn into two persistence planes, a main view through a peak
decimator and a zoom view through a polyphase interpolator, each 256 columns by 64 rows of 4-bit saturating
hit counts. The planes are read and cleared onto a 64-bit link for the display memory controller. The block
is built in IHP SG13G2 at 100 MHz with OpenROAD-flow-scripts, as the top level `aflao_rast` with one
hardened partition, `rast_channel`, placed four times. Each partition holds four 1024x32 two-port SRAMs, one
per bank, with memory BIST and full scan.

![Routed aflao_rast of release 1.4 with its four partitions: SRAMs grey, cells coloured by unit](runs/pictures/aflao_rast_merged.png)

Status
------

Release 1.4 is signed off. Its figures come from one uninterrupted `make -j2 signoff FLOW_CORES=8` in a fresh
clone of c7e2f96, which ended with `SIGNOFF PASS` on every configuration, and `signoff run --release` passed
after it (runs/r30_closing_build.rst). The commits up to e79db81 add only its records. CI (`bash .ci/run`)
passed at c7e2f96 and at a3e6788 with 9 passed and 0 failed.

Release 1.5 is in progress. CONTROL `zoom_off`, a metal-only ECO in release 1.4, is part of the RTL from
870adb5, and from e2520d2 every flow stage, sign-off, the power scripts and the flat check read one
standard-cell Liberty, the PDK's revision 0.1.4. Neither level has been built from these sources, so release
1.5 has no figure yet. `make` now builds release 1.5, and release 1.4 is rebuilt from a clean clone of
c7e2f96 (doc/releases.rst).

Slacks are given slow / typical / fast, the worst of the three modes. Every target was met by release 1.4.

| target | required | release 1.4 | 1.5 |
|---|---|---|---|
| workload power, typical corner (`power_mw`) | at most 42.0 (partition), 188.0 (design) | 39.677, 176.382 | pending |
| clock network power (`clock_power_mw`) | at most 10.5 (partition), 6.5 (top) | 9.804, 5.744 | pending |
| metal ECO: cells added, removed, moved, resized; nets rerouted | 0; at most 30 (partition), 0 (top) | 0, 0, 0, 0; 22 and 0 | none |
| metal ECO frozen tables | no change | 0 changes at both levels | none |
| testbench on RTL | all pass | 12 runs pass, with the 4 `zoom_off` tests | pending |
| columns per cycle, dropped samples, readout, BIST cycles | 2.0, 0, 8,192, at most 11,000 | 2.0, 0, 8,192, 10,263 on RTL and routed netlists | pending |
| coverage and mutants | 90%; 85% of 30, 70% of 20 | partition 90% and 85%, top 90% and 95% | pending |
| setup, sign-off | no violation | partition +0.207 / +1.558 / +2.291, top +0.259 / +1.772 / +2.650 ns | pending |
| hold, sign-off | no violation | partition +0.267 / +0.145 / +0.064, top +0.446 / +0.263 / +0.150 ns | pending |
| flat timing across both levels | no violation | setup +0.076 / +1.611 / +2.516, hold +0.234 / +0.113 / +0.039 ns | pending |
| clock insertion / skew, both levels | 5.1 / 0.6 ns | 3.903 / 0.515 ns (slow), skew 0.353 / 0.258 ns (typical / fast) | pending |
| spine against partition registers | 0.15 ns | 0.065 / 0.078 / 0.067 ns | pending |
| views' clock tree paths against OpenSTA | within 20 ps | 0.000 ns at each corner | pending |
| spare reach from every register | 150 um | 138.8 (partition), 138.2 (top) | pending |
| hold buffers | under 10% of cell area | 5.80% partition, 0.41% top, 5.26% design | pending |
| scan chains | at most 500 flops, within 10% | 44 chains of 471 to 493, shift through all | pending |
| outlines (`die_area_um2`) | at most 2,890,000 and 13,180,000 | 2,883,125 and 13,174,300 | pending |
| IR drop | 1.5% per level | 0.038% and 0.074% | pending |
| DRC, LVS, antenna, strict antenna deck | clean | clean | pending |
| four-state check, floorplan check | pass | pass | pending |
| hand-off views | built by make | built | pending |

Open:

* The release 1.5 closing build has not run: both levels rebuilt and signed off, and every project check.
* The margin on partition arcs (0.30 / 0.20 / 0.15 ns, doc/integration.rst) is release 1.4's, whose
  sign-off and flat check differed by more than 50 ps on 24 of 28 worst slacks through the partition pins.
  It must be derived again on the release 1.5 views (`make boundary-compare`).
* The kit's extra DRC rules (`extra_rules = false`) are to be run on both GDS. Density rules (no fill is
  drawn) and static IR drop from real supply pads are judged by no run.
* The flat check's skew at the slow corner is 0.515 of 0.6 ns in release 1.4, set by the partition's own
  spread (0.419 ns with the SRAM BIST clock pins).
* The top's backend constraints bound `rst_n` into the partitions through the test bypass at 20 ns, as
  sign-off's `shift` mode does (runs/r25_views_spine.rst).
* Sign-off's power treats the SRAM enables as independent, where the RTL ties `A_MEN` to `A_REN` and `B_MEN`
  to `B_WEN`. A power plan should take the larger figure of doc/integration.rst (Power).
* Release 1.4's mutant survivors and their proofs are listed in runs/r30_closing_build.rst. The reason for
  top 107 was written before `zoom_off` joined its expression.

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
| `make liberty-compare` | cells and pins of the standard-cell Liberty against the platform's older copy and the cells' LEF |
| `make bench`, `four-state`, `model`, `pictures` | bench on RTL, four-state reset check, Murphi models (outside CI), layout pictures |

Stages run as `make LEVEL-STAGE` (synth, floorplan, place, cts, route, finish, extract, eco, eco2, abstract)
at `FLOW_CORES` threads, 8 by default, and repeat exactly only at the same thread count. `build/` is expected to
be a link to a folder under /var/cache. A stage is redone only when the content of its inputs changes, with
paths relative to the checkout, and `STAMP_LIST=1` lists the stages that would run.
