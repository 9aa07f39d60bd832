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
