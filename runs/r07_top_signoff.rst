Top rebuilt in the flow's own folder, trial sign-off and ECO
============================================================

The top was rebuilt through the stage targets (``make aflao_rast-finish FLOW_CORES=8``) in
build/aflao_rast, no longer in a scratch folder, against the views of the first-round partition ECO.
Against runs/r05_top_route.rst the backend repairs hold at a margin of 0.15 ns (the extracted scan-in
path had lost 0.11 ns from global route) and repairs slew and capacitance with margins of 30% and 20%.

Trial sign-off
--------------

A sign-off run on copies of that layout and of the partition's views (``-D top=... -D
partition=...``, every check but bench, coverage, mutants and drc, which were left for the final run)
gave setup and hold met in every mode and corner (+0.444 ns and +0.110 ns), and passed grid, placement,
crossings, routing, clocks, constrained, exceptions, sdc, gatesim, rtl, equiv, power and ir. It failed:

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
   * - electrical
     - capacitance, slow and typical, every mode
     - 32 pins over at the slow corner, worst 706 fF against 600 (``output1997`` driving ``ro_data[14]``)
   * - antenna
     - ``rd_credit[1]``
     - Metal2 ratio 236.56 against 200, at a scan flop's ``SCD`` pin in ``u_acq_input``
   * - lvs
     - ``inside/rast_channel``
     - the partition's own run had not passed drc and lvs on that GDS (its drc check failed on a
       pending row that had nothing left under it)
   * - levels
     - ``rast_channel``
     - the partition's run said FAIL

The ``ro_data`` port buffers (``sg13g2_buf_2``) drive the wires from the readout engine in the spine to
the east edge. The flow's report after detailed routing read them at 610 to 630 fF against the limit of
600 at nominal extraction, so the slew and capacitance margins at global route did not reach them. The
ECO stage of the partition (flow/common/eco.tcl) now also runs on the top, against sign-off's extraction
of the routed top, with its repair margins of 20% and the antenna loop.

ECO rounds
----------

The first round of the top's ECO left the ``clk`` port net without its first Metal3 segment, an open at
the pin: the router had repaired around the new cells and kept the rest of that non-default-rule net,
and the flow's own extraction then wrote the net with no connection (``STA-1670`` on reading its SPEF).
At the top the ECO now destroys the wires of every net with a non-default rule, so that the trunk is
routed again from its guides. A full sign-off run on that round (flow commit b17a38a) passed 29 checks,
DRC, LVS and the levels check against the signed-off partition among them, and failed only electrical:
five ``ro_data`` port buffers at up to 706 fF against 600.

``repair_design`` judges the wires of the nets that it changes by wire load models (``EST-0027``), so
its own result looked clean while the extraction did not. The ECO therefore reads the capacitance report
on the extracted design before ``repair_design``, and swaps every output-port driver over its limit for a
buffer two sizes larger, reading the report again after each swap, since it lists only the worst pins.
The top takes two rounds, like the partition.

.. list-table::
   :header-rows: 1

   * - figure
     - first round
     - second round
   * - port buffers sized up
     - 23
     - 3
   * - buffers inserted by repair_design
     - 19
     - 4
   * - hold delay cells added
     - 18
     - 1
   * - nets routed again
     - 154
     - 46
   * - setup / hold WNS, flow report (ns)
     - +0.608 / +0.149
     - +0.536 / +0.149
   * - capacitance pins over, sign-off slow corner
     - -
     - 3 (641, 603 and 323 fF)

Sign-off
--------

``signoff run signoff/aflao_rast.toml -j 8 --record`` on the second round (flow commit 630332a). It ran
with a blanket pending row for the top that had to go, so electrical is a plain failure in that run; the
row ``aflao_rast:electrical`` now holds its figures. 29 checks pass, DRC (1,917 s), LVS, levels, goals,
bench, coverage and mutants among them. Setup (+0.386 ns) and hold (+0.150 ns) pass in every mode and
corner, and capacitance still fails at the slow corner on three pins::

    output2012/X    600.0 fF limit   641.2 fF   (ro_data port buffer)
    output1992/X    600.0 fF limit   602.8 fF   (ro_data port buffer)
    hold3637/X      300.0 fF limit   322.8 fF   (hold delay cell)

``output2012`` was under its limit when the second round read the extraction and crossed it once its
neighbours' wires were routed again. ``output1992`` already stood at its limit (-0.00 pF in the ECO's
report) and was left alone: the sizing loop stops as soon as the pins that the report lists are not port
drivers, and at that point it listed a hold cell (``hold3620``). ``hold3637`` is a delay cell that the
flow put on an acquisition input before the ECO. The next round needs the loop to go on past pins that
it does not size, a margin on the sizing, and the same treatment for delay cells.

Project checks
--------------

``make checks`` on the second-round layouts of both levels, with the sign-off runs' netlist exports and
SPEF (the partition's four copies read with ``read_spef -path``). One line per check as printed, shortened:

::

  check flat_timing.func.slow PASS 164 s: partitions=4 unannotated=0 setup_wns=0.300 setup_tns=0.000 hold_wns=0.235 boundary_setup=7.514 boundary_hold=1.360 clock_sinks=20897 latency_max=3.781 skew=0.
  check flat_timing.func.fast PASS 149 s: partitions=4 unannotated=0 setup_wns=2.529 setup_tns=0.000 hold_wns=0.067 boundary_setup=8.833 boundary_hold=0.454 clock_sinks=20897 latency_max=1.741 skew=0.
  check flat_timing.bist.slow PASS 127 s: partitions=4 unannotated=0 setup_wns=0.300 setup_tns=0.000 hold_wns=0.235 boundary_setup=7.514 boundary_hold=1.360 clock_sinks=20897 latency_max=3.781 skew=0.
  check flat_timing.bist.fast PASS 146 s: partitions=4 unannotated=0 setup_wns=2.529 setup_tns=0.000 hold_wns=0.067 boundary_setup=8.833 boundary_hold=0.454 clock_sinks=20897 latency_max=1.741 skew=0.
  check flat_timing.shift.slow PASS 144 s: partitions=4 unannotated=0 setup_wns=13.656 setup_tns=0.000 hold_wns=0.235 boundary_setup=13.656 boundary_hold=1.084 clock_sinks=20897 latency_max=3.781 skew
  check flat_timing.shift.fast PASS 157 s: partitions=4 unannotated=0 setup_wns=17.511 setup_tns=0.000 hold_wns=0.067 boundary_setup=17.511 boundary_hold=0.348 clock_sinks=20897 latency_max=1.741 skew
  check hold_buffers PASS 12 s: rast_channel 4.86% PASS; aflao_rast 0.42% PASS; design 4.46% PASS
  check scan_report PASS 17 s: rast_channel chains 10 flops 4716 lengths 471..472 failures 0; aflao_rast chains 44 flops 1969 lengths 471..493 failures 0
  check scan_shift.rast_channel PASS 357 s: PASS 10 chains
  check scan_shift.aflao_rast PASS 597 s: PASS 44 chains
  check floorplan.rast_channel PASS 29 s: all items passed
  check floorplan.aflao_rast PASS 17 s: all items passed

``make checks-bad-input`` on the same layouts: each of the six bad inputs in tests/cases failed for its
stated reason (a 9.5 ns setup uncertainty gave setup -12.800 ns, an unlinked cell 4 unlinked instances,
tightened clock limits failed latency and skew, a netlist heavy in delay cells 28.95% of hold-cell area, and
a cut chain broke the scan report at flop3 and 35 of 64 shifted bits).
