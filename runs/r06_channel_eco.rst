Partition rebuilt, two ECO rounds and sign-off
==============================================

``rast_channel`` was rebuilt from synthesis to GDS at eight threads (``make rast_channel-finish
FLOW_CORES=8``) on the RTL of commit d485a6a, the RTL that is frozen. Against the routed base of
runs/r03_channel_route.rst, three settings changed:

* the tree stage splits any clock driver over the kit's fanout limit of 8 (the gated configuration
  subtree, whose root drove 32 registers, became four branches of eight);
* the flow repairs hold at a margin of 0.1 ns instead of 0.05 ns;
* the routed base is repaired by ECO rounds against sign-off's own extraction, as make stages
  (``rast_channel-extract``, ``rast_channel-eco``, ``rast_channel-extract_eco``, ``rast_channel-eco2``).

Flow
----

Figures from the flow's own reports (flow SDC, slow corner unless named). The flow SDC bounds
``rst_n`` to the registers at 5 ns through the test bypass, which sign-off does not time in ``func``;
that path is the worst setup path at the tree stage and after detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold cells added
     - DRC markers
     - cell area (um2)
   * - placement, ideal clock
     - -0.66
     - -31.89
     - -
     - 0
     - -
     - -
   * - tree and repair
     - -0.98 (``rst_n`` bound, before repair)
     - -60.76
     - -2.55 (before repair)
     - 1,402
     - -
     - 551,213
   * - global route
     - +0.11
     - 0
     - +0.10
     - 82
     - -
     - 576,669
   * - detailed route and fill
     - -0.49 (``rst_n`` bound)
     - -1.58
     - -0.004
     - 0
     - 0
     - 576,707
   * - first ECO round
     - +0.05
     - 0
     - +0.088
     - 231
     - 0
     - 580,494

The first round opened against sign-off's extraction at -0.63 ns setup and -0.01 ns hold with the
flow SDC, repaired 7 slew, 16 capacitance and 1 fanout pins (17 buffers, 2 cells resized), setup to
+0.154 ns at a 0.15 ns margin (18 cells sized up) and hold at a 0.1 ns margin (231 delay cells),
legalised only the new and resized cells, and routed the 527 nets on them again. Detailed routing
reached 0 markers and the antenna check found none.

Sign-off of the first round
---------------------------

``signoff run signoff/rast_channel.toml -j 6 --record`` on the first-round layout (21 minutes) had
25 checks pass, the main, back-end and well DRC decks clean (extra rule decks left out), LVS clean,
electrical clean and hold +0.092 ns. One setup endpoint missed::

    mbist_a_op[0] (in)                      8.077
    hold8624/X (sg13g2_dlygate4sd3_1)       9.087    82.5 fF
    hold7574/X (sg13g2_dlygate4sd3_1)      10.229    68.2 fF
    input4636/X (sg13g2_buf_1)             10.458
    hold7575/X (sg13g2_dlygate4sd3_1)      11.087
    bist_a_op[0]$_DFF_PN0_/D               11.087   required 11.037, slack -0.050

The ECO's hold repair added ``hold8624`` at the port end of a long wire, which the delay cell then
drives. The repair judged the new wire by estimate and saw more than its 0.15 ns setup margin; the
extraction shows the cell's 1.01 ns with 82 fF. Giving the hold repair the setup margin as well
changed nothing (the same 231 cells, and a byte-identical database), so a second round repairs
against the extraction of the first, where that wire is real.

The sign-off's electrical and DRC rows in signoff/pending had nothing left to fail under them
(``nothing fails under the pending row ...: remove the row``) and were removed.

Second round
------------

The second round (``rast_channel-eco2``) read sign-off's extraction of the first-round layout and
opened at the figures that sign-off had given (setup -0.05 ns, hold +0.09 ns). It repaired 1 slew and
3 capacitance pins (2 buffers), setup at the 0.15 ns margin (2 cells sized up) and hold at the 0.1 ns
margin (20 delay cells), and routed 48 nets again, with 0 markers and no antenna violation.

.. list-table::
   :header-rows: 1

   * - figure
     - first round
     - second round
   * - setup WNS, flow report (ns)
     - +0.05
     - +0.24
   * - hold WNS, flow report (ns)
     - +0.088
     - +0.098
   * - setup, sign-off, slow (ns)
     - -0.050 (one endpoint)
     - met in every mode and corner
   * - hold, sign-off (ns)
     - +0.092
     - met in every mode and corner
   * - cell area (um2)
     - 580,494
     - 580,817
   * - ECO run time (8 threads)
     - 19 minutes
     - 11.5 minutes

The first sign-off run of the second round had every slack item pass, and failed only on the pending
slack row, which had nothing left under it. The row was removed and the run started again, to leave a
whole run for the top's levels check.

Sign-off
--------

``signoff run signoff/rast_channel.toml -j 6 --record`` on the second-round layout, 20 minutes, recorded
in runs/signoff.csv. The check lines and notes as printed:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    7 of 7 items passed, 23 s
          note: unread inputs that are listed: 8
  PASS  equiv        6 of 6 items passed, 36 s
          note: compared only with scan_en = 0, test_mode = 0
  PASS  antenna      1 of 1 items passed, 93 s
  PASS  placement    3 of 3 items passed, 99 s
  PASS  crossings    6 of 6 items passed, 106 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  grid         7 of 7 items passed, 253 s
  PASS  bench        15 of 15 items passed, 255 s
  PASS  electrical   28 of 28 items passed, 413 s
          note: antenna diodes count as capacitance, and not as fanout
  PASS  parasitics   3 of 3 items passed, 413 s
  PASS  slack        60 of 60 items passed, 421 s
  PASS  corners      15 of 15 items passed, 461 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  coverage     3 of 3 items passed, 465 s
          note: 33 points in constant functions, or in code that constants switch off, are not counted
  PASS  routing      6 of 6 items passed, 512 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  macros       7 of 7 items passed, 513 s
  PASS  power        3 of 3 items passed, 587 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  exceptions   3 of 3 items passed, 642 s
  PASS  constrained  26 of 26 items passed, 642 s
          note: timed by set_max_delay alone, with no port budget: rst_n
  PASS  clocks       15 of 15 items passed, 643 s
  PASS  sdc          29 of 29 items passed, 644 s
  PASS  gatesim      24 of 24 items passed, 911 s
  PASS  ir           2 of 2 items passed, 968 s
          note: static, with ideal supplies: VDD over its 27 pin shapes on TopMetal1; VSS over its 28 pin shapes on TopMetal1
  PASS  lvs          10 of 10 items passed, 1044 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
  PASS  rtl          6 of 6 items passed, 1120 s
          note: compared only with scan_en = 0, test_mode = 0
  PASS  drc          3 of 3 items passed, 1200 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 1200 s
          note: survivor 8 (all): rtl/channel_config.sv:90: g_bank[0].u_collar.rst_n inverted in '!rst_n', in the logic of u_config.u_committed_gate.enable
          note: survivor 30 (all): rtl/readout_buffer.sv:155: bit 2 of 'return_slot & same_slot' stuck at 0, in the logic of u_readout.ready_same (Yosys's $and, pin Y, bit 2 of 5)
          note: survivor 31 (all): rtl/write_arbiter.sv:110: 'partner == '0' stuck at 0, in the logic of u_arbiter.g_bank[0].partner
          note: survivor 93 (control): rtl/bank_pipeline.sv:74: g_bank[3].u_pipeline.read0 is never reset
          note: survivor 97 (control): rtl/bank_pipeline.sv:72: '!op_clear' stuck at 1 in '!op_clear || op_return', in the logic of g_bank[3].u_pipeline.read_request
          note: survivor 98 (control): rtl/channel_config.sv:171: u_config.idle_held_count is never reset
          note: survivor 105 (control): rtl/readout_buffer.sv:107: u_readout.g_bank[0].return_slot is never reset
          note: survivor 110 (control): rtl/write_arbiter.sv:208: 'bank_overflow != '0' stuck at 0, in the logic of u_arbiter.overflow
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rast_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures of that run: setup +0.167 ns and hold +0.101 ns over every mode and corner, cell area 580,817 um2,
power 48.25 mW on the bench's workload, 32,674 timed endpoints.

Not judged by this run: the kit's extra DRC rule decks (left out, as the release bar does for a block of
over 10,000 cells) and the density rules (no metal fill is drawn). The clock tree's latency against the
plan's 2.3 ns share and the flat timing across both levels are measured by the project's own checks
(runs/r07_top_signoff.rst).
