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

Status: release 1.2 released, signed off by `signoff` on both levels at 588d246 with both power goals met
----------------------------------------------------------------------------------------------------------

Release 1.2 recovers power on the sustained workload at the typical corner. The limits hold `power_mw` to at
most 42.0 mW for `rast_channel` and 188.0 mW for the whole design, against 48.22 mW and 213.93 mW in release
1.1 (runs/r16_power_baseline.rst), with every other target of release 1.1 still met. It is a full rebuild of
both levels. The CLEAR packet of release 1.1 is part of rtl/command_decoder.sv, and the testbench and model
are those of release 1.1. Two changes recover the power, each from the baseline's power report
(runs/r17_power_changes.rst): every clock tree leaf that drives register clock pins alone is sized from
`sg13g2_buf_16` to `sg13g2_buf_4` after the tree is built, at both levels, and each bank's five readout slots
in the partition sit behind one clock gate that opens when the bank returns a word. The review of the
change is in doc/design_review.rst (P1 to P6), and the budget by unit in doc/specification.rst (Power). The
first build with these changes (78afaef, runs/r19_closing_build.rst) missed the flat check's clock skew, so the
partition's tree is now balanced after the fanout split and the leaf sizing (runs/r20_clock_balance.rst), and
the top's `func` and `bist` constraints hold the held BIST mode register at the mode's value, as each
partition holds its `mbist_mode` pin, with a proof (`make mode-proofs`).

The figures below come from one `make -j2 signoff` in a fresh clone of commit 588d246 with build/ an empty
folder (runs/r21_closing_build.rst). It ran to its end with `SIGNOFF PASS rast_channel: 29 passed` and
`SIGNOFF PASS aflao_rast: 30 passed`, every project check passing, and `signoff run --release` passed on both
levels (30 and 31 passed). The partition takes 39.74 mW and the whole design 176.81 mW, 17.6% and 17.4% below
release 1.1. Commits after 588d246 change only records and documents; CI (`.ci/run`, with the locked files in
place and an empty HOME) passed at 7042c6e with 8 of 8 steps.

| release | commit | what changed | rebuild |
|---|---|---|---|
| 1.0 | 552a283 | first release, both levels signed off | `make -j2 signoff` in a clean clone of 552a283 |
| 1.1 | 242b7c2 | CLEAR packet of the command link, as a functional ECO on the routed 1.0 top | `make -j2 signoff` in a clean clone of 242b7c2 (builds 1.0, then the ECO) |
| 1.2 | 588d246 | CLEAR folded into the RTL; clock leaves sized, readout slots gated, partition tree balanced | `make -j2 signoff` in a clean clone of 588d246 |

| target | required | release 1.1 (59d2478) | release 1.2 (588d246) | state |
|---|---|---|---|---|
| power on the workload, typical corner (`power_mw`) | at most 42.0 (partition), 188.0 (whole design) | 48.22 and 213.93 | 39.74 and 176.81 | met |
| clock network power (`clock_power_mw`) | within the budget of doc/specification.rst (10.5 in the partition, 6.5 at the top) | 16.01 (partition), 9.08 (top) | 9.89 (partition), 5.91 (top) | met |
| testbench on RTL, 12 runs | all pass | pass | pass (sign-off bench, coverage and gatesim checks) | met |
| columns per cycle, dropped samples, readout, BIST cycles | 2.0, 0, 8,192, 11,000 | 2.0, 0, 8,192, 10,263 | 2.0, 0, 8,192, 10,263 on RTL and on the routed netlists (netlist bench) | met |
| coverage and mutants | 90%; 85% of 30, 70% of 20 | met | met on both levels (top 90% and 90%, partition 93.3% and 80%) | met |
| setup and hold, every mode and corner, each level | no violation | +0.260 / +0.097 ns partition, +0.192 / +0.150 ns top | +0.211 / +0.100 ns partition, +0.198 / +0.150 ns top | met |
| flat timing across both levels | no violation | met | setup +0.249 / +1.725 / +2.597 ns, hold +0.252 / +0.143 / +0.080 ns (slow / typical / fast) | met |
| clock insertion / skew across both levels | 5.1 ns / 0.6 ns | 3.803 / 0.405 ns (slow) | 3.840 / 0.396 ns (slow); skew 0.222 typical, 0.155 fast | met |
| hold buffers | under 10% of cell area | 4.47% of the design | 6.09% partition, 0.50% top, 5.54% design | met |
| scan chains | at most 500 flops, within 10%, shift through all | met | 44 chains of 471 to 493 flops, shift through all | met |
| outlines (`die_area_um2`) | at most 2,890,000 and 13,180,000 um2 | 2,883,125 and 13,174,300 | 2,883,125 and 13,174,300 | met |
| IR drop | 1.5% per level | 0.045% and 0.076% | 0.037% and 0.082% | met |
| DRC and LVS, antenna | clean | clean | clean at both levels; the strict antenna deck finds no marker on either GDS | met |
| four-state check, floorplan check | pass | pass | pass | met |
| hand-off views | built by make | built | built by `make views` in the closing build | met |

Open:

* The timing views of `rast_channel` (build/handoff and the views the top reads) are written with the
  flow constraints' `sg13g2_buf_4` driving cell on `clk`, which the view script's `set_drive 0` does not take
  off: every arc and the clock tree paths carry about 0.27 ns at the slow corner (mean sink arrival 2.098 ns
  against 1.750 ns without it). The top's sign-off therefore reads the partition outputs' setup pessimistic
  and their hold optimistic; the flat check, which reads both netlists and no view, passes at every corner.
  The top's views carry the same driving cell on a port that drives one trunk buffer (not measured). A fix was
  tried in a development run that stopped in the top's first ECO round (RSZ-0074) and is not in the
  repository (runs/r22_partition_views.rst).
* The same driving cell is why the top's spine registers arrive 0.20 to 0.21 ns after the partition registers
  at the slow corner in the flat check, where the specification's clock budget (Clocking, Insertion delay and
  skew) gives that pair 0.15 ns: the spine is balanced to the views' clock tree paths. The limit of 0.6 ns on
  the whole skew holds (0.396 ns).
* The spine delay stages' dont_touch in the top's tree stage matches no pin, since `insert_buffer` appends a
  number to the names that it is given (ten `STA-0363` warnings). In the closing build the five stages stand as
  inserted. Marking them works against the flow: on their nets antenna repair stops (ODB-0373), on the
  instances `global_connect` skips their supply pins (runs/r22_partition_views.rst).
* Stage stamps hash the make arguments, which hold absolute paths of the checkout (`RUN_SCRIPT`,
  `PARTITION_DIR`, `ECO_SPEF_*`), so a checkout at another path reruns the ECO rounds, abstracts and the top's
  stages although their content is unchanged.
* Sign-off's power reads each SRAM's enable pins as independent, where the RTL ties `A_MEN` to `A_REN` and
  `B_MEN` to `B_WEN`. An estimate by this project puts the understatement at about 10.4 mW per partition
  (runs/r17_power_changes.rst). The goals are judged on sign-off's figure.
* The kit's extra DRC rule decks (`extra_rules = false` over 10,000 cells), the density rules (no metal fill
  is drawn), and static IR drop from real supply pads are not judged by any run here.
* The flat check reads the kit's newer standard-cell Liberty (0.1.4), the stricter of the two copies, and
  sign-off the flow platform's copy (0.1.3). This is the project's decision; with it the flat check reads the
  top's worst path (`ro_ready` into the readout engine) at +0.249 ns in release 1.2, where sign-off's worst path at
  the top reads +0.198 ns (runs/r14_port_reference.rst for the comparison in release 1.1).
* Mutant survivors of both levels, as listed for release 1.1 (runs/r13_top_mutants.rst, runs/r08_mutants.rst).
  In this build sign-off's mutants check passes with survivors 29, 30, 97, 98, 105 and 110 in the partition
  and 0, 9, 18, 106 and 109 at the top.

Release 1.1's targets and the figures of its closing build are kept in runs/r15_status_clear.rst, and those of
release 1.0 in runs/r12_closing.rst. The sign-off figures of the last full runs of each level are recorded in
runs/signoff.csv.

Hand-off views
--------------

`make views` writes every view below from the routed hand-off variant of each level (the second ECO round,
`eco2`) into build/handoff. `make signoff` runs it first, and adds the resolved constraints once sign-off has
run.

| view | path | make target |
|---|---|---|
| GDS (the top's with the four partitions merged) | build/handoff/LEVEL.gds | `views` |
| LEF abstract | build/handoff/LEVEL.lef | `views` |
| Liberty, slow, typical and fast | build/handoff/LEVEL_{slow,typ,fast}.lib | `views` |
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
| `bash .ci/run` | the test command: `make ci` (bench, coverage and mutants through `signoff`, partition flow to global placement, `signoff --early` on both levels, floorplan check and its bad inputs, the mode proofs) |
| `make` | builds both levels to GDS, through both ECO stages, and the hand-off views in build/handoff/ |
| `make -j2 signoff` | everything `make` builds, `signoff` at both levels with `--record` (the partition's run beside the top's flow), the resolved SDCs, the project's own checks, the four-state check and the netlist bench |
| `make checks` | the project's own post-layout checks on the routed levels: flat timing with clock insertion and skew, hold-buffer area, scan chains and scan shift, floorplan |
| `make checks-bad-input` | runs each of those checks on its bad input in tests/cases and passes only if each fails for its stated reason (all seven did on the closing build) |
| `make netlist-bench` | the bench's `bist`, `workload` and `status_clear` tests on the routed netlists of both levels together |
| `make mutant-proofs` | the formal proofs of mutant survivors of both levels, each with a bad-input variant that must fail |
| `make mode-proofs` | the formal proof behind the case analysis on the held BIST mode register in the top's constraints, with its bad-input variant |
| `make pictures` | the layout pictures in runs/pictures from the routed databases |
| `make bench` | the testbench on the RTL through `signoff --only lock,design,bench` |
| `make model` | the Murphi models of the bank pipeline and the readout messages (outside CI) |
| `make four-state` | the four-state reset check in Icarus |

Stages run as `make LEVEL-STAGE` (synth, floorplan, place, cts, route, finish, extract, eco, eco2, abstract)
at `FLOW_CORES` threads, 8 by default. Runs repeat exactly only at the same thread count. `build/` is expected
to be a link to a folder under /var/cache on a development machine. A stage is redone only when the content of
its inputs changes.
