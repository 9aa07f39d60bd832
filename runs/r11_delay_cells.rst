Hold delay cells next to their sinks
====================================

At flow commit 630332a the top's electrical check also failed on a delay cell::

    hold3637/X  (sg13g2_dlygate4sd3_1)  323 fF against 300

The second ECO round had added ``hold3637`` on an acquisition input path, at the driver's end of a corridor
net of about 1.1 mm, so the delay cell drove the whole wire. OpenROAD's hold repair puts its delay cell at the
driver's end of the net that it splits. A hold cell belongs next to its sink, behind the net's own buffer.

Fix
---

flow/common/delay_cells.tcl moves every delay cell whose sinks lie more than ``DELAY_CELL_REACH`` (100 um)
from its output to the median of its sinks. In a chain of delay cells one cell moves in each pass, from the
sink end. It runs after each hold repair: in the tree stage (flow/common/post_cts.tcl), after the repair that
follows global routing (flow/common/post_global_route.tcl) and in each ECO round (new cells only,
flow/common/eco.tcl). Each move is followed by a ``repair_design`` of the nets that the cells left, and a
legalisation. At both levels the counts below come from scripts/long_nets.sh at the slow corner.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - parasitics
     - delay cells
     - over 50% of limit
     - over 100%
     - on nets over 500 um
     - worst ratio
   * - ``rast_channel``
     - flow 630332a, base
     - global route
     - 1,484
     - 0
     - 0
     - 30
     - 0.402 (``hold7658``, 665 um)
   * - ``rast_channel``
     - flow 630332a, second ECO round
     - sign-off extraction
     - 1,718
     - 0
     - 0
     - 13
     - 0.395 (``hold7646``, 582 um)
   * - ``aflao_rast``
     - flow 630332a, base
     - global route
     - 40
     - 0
     - 0
     - 1
     - 0.315 (``hold3595``, 553 um)
   * - ``aflao_rast``
     - flow 630332a, second ECO round
     - sign-off extraction
     - 59
     - 3
     - 1
     - 5
     - 1.076 (``hold3637``, 1,106 um)
   * - ``rast_channel``
     - closing build, base
     - global route
     - 1,491
     - 0
     - 0
     - 0
     - 0.130 (``hold7460``, 114 um)
   * - ``rast_channel``
     - closing build, second ECO round
     - sign-off extraction
     - 1,754
     - 0
     - 0
     - 0
     - 0.135 (``hold7460``, 112 um)
   * - ``aflao_rast``
     - closing build, base
     - global route
     - 47
     - 0
     - 0
     - 0
     - 0.042 (``hold4916``, 22 um)
   * - ``aflao_rast``
     - closing build, second ECO round
     - sign-off extraction
     - 60
     - 0
     - 0
     - 0
     - 0.034 (``u_readout_engine/hold4942``, 30 um)

The rows of the closing build were read from the single-pass closing build at commit 2383d61
(runs/r12_closing.rst) and are the same as in the two-pass build at 7231000, as are the counts of moved cells
in its stage logs below.

In the closing build the partition's tree stage moved 154 of its 1,402 new delay cells, the repair after
global routing 40 of 89, and the ECO rounds 21 and 3. The top's tree stage moved 1 of 47 and its first ECO
round 1 of 12. At the partition's global route the worst hold slack fell from the 0.10 ns margin to +0.05 ns
after the moves, and the ECO rounds brought it back (the closing sign-off reads +0.097 ns). No delay cell now
drives a net over 500 um at either level, and none is above a seventh of its limit.

At the top the repair after the moves at first stopped on ``RSZ-0074`` in the ECO round: it rebuilt the tree
of a net split by hold repair from that net's old global route. A trial that moved no cell failed in the same
way, so the cause is the hold repair's split, not the move. The top's ECO script (flow/aflao_rast/eco.tcl)
now estimates the nets from placement before that repair. The partition's rounds ran without that step and
were not run again, since their layout was already signed off. Its final ``report_worst_slack`` then reads the
placement estimate (-0.29 ns at the top), which is not the layout's slack: the extraction of the first round
read +0.19 ns setup and +0.15 ns hold.
