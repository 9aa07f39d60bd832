Spare cell islands
==================

Release 1.3 adds islands of spare cells to both levels, so that a late logic fix can be made in metal alone.
The mix, the 150 um register reach and the lattice are derived in the specification (Floorplan, Spare cells).
flow/common/spare_cells.tcl builds them after global placement (``POST_GLOBAL_PLACE_TCL``), on two adjacent
rows clear of macro halos, keep-outs, pin fields and fixed cells, with every input tied low through the
island's own ``sg13g2_tielo`` cells and every output open. The cells are placed fixed. Logic and tie cells get
dont_touch after ``global_connect`` has joined their supplies, and the flop is left free with its clock tied.

Insertion
---------

The first trial on the partition's global placement found no slot at all: the supply ports' boxes span the
whole die, and they had been taken as pin fields. With supply ports left out::

    spare cells: 58 islands (47 on the lattice), 928 cells, 4716 registers, farthest 137.9 um from an island

At the top the same script gave::

    spare cells: 27 islands (20 on the lattice), 432 cells, 1969 registers, farthest 136.8 um from an island

The top's tree stage then stopped on the spare flops (``can't use empty string as operand``), because their
tied clock pins have no arrival and the spine's balance took every register clock pin. The spine's balance
and the flat check's clock sinks now leave out register clock pins that are tied to a constant, and the flat
check lists their count.

.. list-table:: Spare islands per level
   :header-rows: 1

   * - level
     - islands
     - cells
     - share of the level's standard cells
     - area (um2)
     - farthest register from a full island, placed / routed (um)
   * - ``rast_channel``
     - 58
     - 928
     - 2.7% of 33,897 placed cells, 2.0% of 587,385 um2
     - 11,471
     - 137.7 / 137.7
   * - ``aflao_rast``
     - 27
     - 432
     - 3.0% of 14,567 placed cells, 2.0% of 263,614 um2
     - 5,340
     - 137.7 / 138.2

The reach, not a share of the cells, sets the count. Each island takes 197.8 um2 and 2.4 nW of leakage at the
typical corner (Liberty, inputs as tied).

Check
-----

scripts/check_floorplan.tcl counts the islands of each level, the cells of each kind in each island, and the
farthest register from an island that holds the whole mix. On the placed partition it gave::

    PASS  spare islands                58 islands, 58 with all 10 kinds, incomplete: none
    PASS  spare placement              0 spare cells not fixed
    PASS  spare reach                  farthest of 4716 registers 137.7 um from a full island (...)

The bad input, tests/cases/floorplan_spare_island_removed.tcl, deletes the island whose loss leaves a register
farthest from the others (island 39). The check then failed as required::

    removing spare island 39, which leaves a register 270.3 um from the next island
    FAIL  spare reach                  farthest of 4716 registers 273.6 um from a full island (u_rasterizer/level2\[3\]\[19\]$_DFF_P_), limit 150

The scan checks (scripts/check_floorplan.tcl, scripts/scan_report.tcl) leave the spare flops out and the scan
report lists their number. The chains are stitched before the islands exist.

Cost
----

The partition's flow is deterministic at a fixed thread count, so the development build gave the partition
of the closing build (runs/r27_closing_build.rst). Against release 1.2 (runs/r21_closing_build.rst):

.. list-table:: ``rast_channel`` sign-off, release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.2 (588d246)
     - release 1.3
   * - ``power_mw``
     - 39.745
     - 39.676
   * - ``leakage_power_mw``
     - 0.010
     - 0.010
   * - setup / hold slack (ns)
     - +0.211 / +0.100
     - +0.207 / +0.099
   * - ``cell_area_um2``
     - 576,377
     - 587,385
   * - ``clock_skew_ns``
     - 0.268
     - 0.171

The islands cost 11,000 um2 of cells in the partition and no measurable timing or power. At the top the
spare cells add 5,340 um2. The top's sign-off figures moved for other reasons as well (the spine's new
balance and the views), so its cost cannot be read apart from them. They are compared in
runs/r27_closing_build.rst.
