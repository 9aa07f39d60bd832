Metal-only ECO: CONTROL zoom_off on the routed partition
=========================================================

Release 1.4 adds CONTROL bit 1, ``zoom_off``, to the routed release 1.3 partition in spare cells and metal
alone (doc/specification.rst, Configuration sets and Trigger acceptance). The RTL, model and bench changes are
patches in eco/zoom_off/, applied by make to a copy of the tree. This record covers the development runs of
the layout change on the release 1.3 closing build's hand-off (commit b242a08), which decided how the spares
are chosen and wired. The closing build of the release is in runs/r30_closing_build.rst.

Change in cells
---------------

Synthesis of the patched RTL gives three new registers (``shadow_zoom_off``, ``committed_zoom_off`` and
``zoom_off``, the active bit) and one gate term. In the routed netlist the trigger term of both views starts
at ``u_window/_4913_``, a NAND3B of ``trigger_valid2``, ``enable`` and ``commit_pending``, whose output net
``u_window/_0651_`` is low while a trigger may be taken. It feeds ``u_window/_4935_`` of the main view and
``u_window/_4914_`` (pin B1) of the zoom view. The script finds that pin by tracing forward from the enable
register until a load reaches registers of the zoom view only (``g_view[1]``), and reads the net's polarity
from the cells on the way. A NOR2 of that net and the active bit, followed by an INV, drives B1 again, so the
zoom view sees the net held high while ``zoom_off`` is 1.

.. list-table:: Connections of the spares (third version)
   :header-rows: 1

   * - spare
     - clock
     - D or inputs
     - joined beside
   * - ``spare_54_sdfrbpq_1_0``
     - ``u_config/shadow_clk[0]``
     - write data bit 1 behind its hold delay (``u_config/net8630``)
     - ``u_config/shadow_enable``
   * - ``spare_53_sdfrbpq_1_0``
     - committed set's gated clock leaf
     - ``zoom_off_shadow``
     - ``u_config/committed[112]``
   * - ``spare_49_sdfrbpq_1_0``
     - active set's gated clock leaf
     - ``zoom_off_committed``
     - ``u_config/enable``
   * - ``spare_49_nor2_1_0``
     -
     - ``u_window/_0651_``, ``zoom_off_active``
     -
   * - ``spare_49_inv_1_0``
     -
     - ``zoom_off_trigger_n``
     - drives ``u_window/_4914_/B1``

Each new flop goes on the scan chain ahead of the nearest chain flop, taking that flop's scan input net, and
drives it from its own Q. Reset and scan enable come from the nets of the enable registers' trees.

Three versions
--------------

The first version took the nearest free spare of each kind: flops of islands 54, 31 and 40, the NOR2 of 31 and
the INV of 53. Detailed routing of the 23 changed nets left one Metal2 spacing violation at
``u_config/shadow_offset[12]``, between its D pin on a changed scan net and its SCD pin on the held net
``net5757``, which the router could not move. The route step now releases a held net found in a violation,
with its wires, and routes again, three attempts at most. The second attempt was clean with 24 nets. The
sign-off command's ``frozen``, ``equiv`` (4,723 registers proved) and ``routing`` checks passed. The floorplan
check failed on it, however::

  PASS  spare islands                58 islands, 54 with all 10 kinds free, 5 spare cells in use, incomplete: 31 40 53 54
  FAIL  spare reach                  farthest of 4719 registers 257.6 um from a full island (...window_index\[8\]...), limit 150

Every island holds one spare flop, so a fix that takes a flop leaves its island without the whole mix.
Removing each island alone from the release 1.3 grid showed that only 12 of the 58 (19, 33 and 48 to 57) can
be spent without a register falling out of the 150 um reach. The second version therefore takes the nearest
free cell from an island that is already incomplete or whose loss keeps the reach, and the nearest of all only
where no island qualifies. It took the flops of islands 54, 53 and 49, and the NOR2 and INV of island 49,
which the third flop had already opened. The route of 22 nets was clean at the first attempt (58 s).

Sign-off then failed only on ``electrical``: the new reset and scan enable loads took a reset buffer
(``u_config/fanout5290``) and a scan enable buffer (``fanout7019``) to 9 loads, over the Liberty's limit of
8. The third version takes each of those pins from the net of the same buffer tree nearest the spare that has
room, and keeps the clock of the register that the flop joins. Its route of 22 nets was clean at the first
attempt (65 s).

.. list-table:: Development runs on the release 1.3 hand-off
   :header-rows: 1

   * - figure
     - release 1.3
     - first version
     - second version
     - third version
   * - nets rerouted
     - -
     - 24 (one released)
     - 22
     - 22
   * - route attempts, last route (s)
     - -
     - 2, 66
     - 1, 58
     - 1, 65
   * - spare reach (um)
     - 137.7
     - 257.6, failed
     - within 150
     - within 150
   * - fanout over 8
     - 0
     - not run
     - 3 pins
     - 0
   * - setup / hold slack, sign-off (ns)
     - +0.207 / +0.099
     - not run
     - +0.207 / +0.065
     - +0.207 / +0.064

The worst hold path of the partition is now a scan path in ``shift`` at the fast corner, from
``u_window/g_view[0].even_position[23]`` into the SCD pin of ``spare_54_sdfrbpq_1_0``, whose clock comes late
from the CONTROL shadow gate. It has +0.064 ns, so no spare buffer was added. The partition's clock tree
extremes in the views are those of release 1.3 (1.487 to 2.060 ns at the slow corner, derated, set by two
SRAM clock pins); the mean sink arrival rose by 0.3 ps.

The third version's sign-off run passed every check but ``record``, which has no row for the new
configuration until a run with ``--record``. Its figures: ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=22``, ``power_mw=39.677``, setup +0.20672 ns and hold +0.06406 ns.

Not checked here
----------------

The top's sign-off with the changed partition, the flat check and the other project checks on the ECO
netlists ran in the closing build (runs/r30_closing_build.rst), not on these development layouts. The new
flops' timing was read from sign-off's reports only, at the worst path of each mode and corner.
