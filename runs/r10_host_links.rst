Host-link nets buffered along the east channel
==============================================

The ``cmd_*`` and ``ro_*`` pins sit on the east edge, at the east channel, and the command decoder and the
readout engine sit in the spine. At flow commit 630332a each of these nets was one wire of about 2 mm from a
port buffer, and sign-off's electrical check failed on two of them at the slow corner::

    output2012/X  (ro_data[28])  641 fF against 600
    output1992/X  (ro_data[0])   603 fF against 600

The ECO sized these port buffers up from the extracted capacitance report, but its ``repair_design`` judges the
nets that it changes by wire load models (``EST-0027``), and the wire itself was the load. The cause was an
unbuffered wire of about 2 mm, so the fix puts repeaters along it before routing.

Fix
---

The top's tree stage (flow/common/post_cts.tcl, ``REPAIR_MAX_WIRE_LENGTH = 600`` in the top's backend
settings) runs ``repair_design -max_wire_length 600`` ahead of timing repair, so every net longer than 600 um
gets repeaters. Repeaters were preferred to placing the readout output slice and the command input registers
next to the east pins, because they leave the spine's logic where its paths were closed and touch only the
wires. The 5.5 ns port budgets were not compared for the two choices. In the closing run this stage found 597
nets over the limit and inserted 1,279 buffers on them.
The ECO's port-buffer sizing loop is no longer needed and was removed.

scripts/long_nets.sh traces every ``cmd_*`` and ``ro_*`` port through buffers and inverters to the first logic
cell, and reports each net's length, capacitance and slew against its driver's limits, either on global routing
estimates or on sign-off's extraction at the slow corner.

.. list-table::
   :header-rows: 1

   * - layout
     - parasitics
     - nets traced
     - worst capacitance / limit
     - worst slew / limit
     - longest net
   * - flow 630332a, base
     - global route
     - 232
     - 0.763 (``ro_data[9]``, 458 fF)
     - 0.603 (``cmd_data[1]``)
     - 2,336 um (``cmd_data[8]``)
   * - flow 630332a, second ECO round
     - sign-off extraction
     - 235
     - 1.069 (``ro_data[28]``, 641 fF)
     - 0.807 (``ro_data[28]``, 2.02 ns)
     - 2,569 um (``cmd_data[7]``)
   * - closing build, base
     - global route
     - 538
     - 0.225 (``ro_data[6]``, 135 fF)
     - 0.179 (``ro_data[6]``, 0.45 ns)
     - 737 um (``ro_data[33]``)
   * - closing build, second ECO round
     - sign-off extraction
     - 538
     - 0.327 (``ro_data[13]``, 196 fF)
     - 0.254 (``ro_data[13]``, 0.64 ns)
     - 752 um (``ro_data[30]``)

The rows of the closing build were read from the single-pass closing build at commit 2383d61
(runs/r12_closing.rst), on its ``base/5_1_grt.odb`` and on its second ECO round with sign-off's slow
extraction, and are the same as in the two-pass build at 7231000.

The global-route estimate reads lower than the extraction on these nets (238 fF against 641 fF on
``ro_data[28]`` at flow 630332a), partly because the slow corner's SPEF carries 1.12 times the nominal
capacitance.

With repeaters the traced paths hold more nets (538 against 235), no net is longer than 752 um, and the most
loaded driver is the port buffer ``output1996`` on ``ro_data[13]``, at 196 fF against its 600 fF limit. The closing
run's electrical check passed at the top with no pending row (runs/r12_closing.rst). Every port path still
meets its budget. The tightest path of the top is now a host-link input, ``ro_ready`` to
``u_readout_engine/ro_data[61]``, with +0.192 ns at the top's sign-off and +0.078 ns in the flat check.
