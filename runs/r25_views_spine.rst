Timing views without the clock driving cell, and the spine's share
==================================================================

runs/r22_partition_views.rst traced the spine's late arrival in release 1.2 to the partition views: they
were written from the flow constraints, whose ``set_driving_cell -lib_cell sg13g2_buf_4`` on ``clk`` added
about 0.35 ns to the partition's clock tree, and the top balanced its spine to those views. This record covers
the development run of release 1.3 that fixed the views, balanced the spine to the partition's mean sink
arrival and took the top through its ECO rounds. The closing build's figures are in
runs/r27_closing_build.rst.

Views
-----

flow/common/abstract.tcl now loads a copy of the stage's constraints without the driving cell line on
``clk`` (exactly one line must go, or the step stops), reads sign-off's extraction of the hand-off layout
(``ABSTRACT_SPEF``, from ``LEVEL-extract_handoff``, which now runs before the abstracts), and writes one
corner a session. Beside each view it writes ``LEVEL_CORNER.clock`` with the number of clock sinks and their
earliest, latest and mean arrival from the clock pin, with the constraints' 5% derates.

The view check (scripts/view_clock.tcl, in ``make checks``) reads the view's ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and compares them with an OpenSTA session of the routed partition
(sign-off's exported netlist and extraction of the same layout, flow platform Liberty, ``clk`` driven ideally).
The first comparison missed by 0.078 and 0.099 ns at the slow corner. The differences were exactly the 5%
derates: ``write_timing_model`` writes the clock tree paths without them (1.487 / 0.95 = 1.565 ns), and the
top applies its own derates to the view. The check now reads the earliest and latest arrival without derates
and the mean with them.

.. list-table:: Partition clock tree, view against the OpenSTA session (ns, rise)
   :header-rows: 1

   * - corner
     - view min / max
     - session earliest / latest
     - written mean / session mean
   * - slow
     - 1.565 / 1.961
     - 1.565 / 1.961
     - 1.777 / 1.777
   * - typical
     - 1.030 / 1.274
     - 1.030 / 1.274
     - 1.165 / 1.166
   * - fast
     - 0.733 / 0.899
     - 0.733 / 0.899
     - 0.822 / 0.822

Release 1.2's views gave 1.785 and 2.093 ns at the slow corner. The check's bad input,
tests/cases/view_clock_late/late_view.py, adds 0.27 ns to every clock tree path of a view copy, as the
driving cell did, and the check failed as required::

    view_clock corner=slow sinks=4732 view_min=1.835 earliest=1.565 view_max=2.231 latest=1.961 written_mean=1.777 mean=1.777 result=FAIL reason=view_min,view_max

Spine
-----

flow/aflao_rast/post_cts.tcl balances the spine to the partition pin's arrival plus the mean from the view's
``.clock`` file, in place of the middle of the view's range. The delay stages are found by walking back from
``clk_spine_tap/A`` through their drivers, joined to the supplies by ``global_connect``, marked dont_touch, and
traced again after the tree stage's repair, which must leave them as they were. The tree stage then printed::

    spine latency: offset -0.601 slow, -0.281 fast with no delay stage
    spine latency: offset -0.052 slow, -0.049 fast with 4 delay stages
    spine latency: delay stages clk_spine_delay33610, clk_spine_delay23609, clk_spine_delay13608, clk_spine_delay03607

The first attempt stopped in the tree stage, because the spare flops' tied clock pins have no arrival; they
are now left out (runs/r24_spare_islands.rst).

Top ECO rounds
--------------

Global routing at the top now adds antenna diodes only (``SKIP_ANTENNA_REPAIR`` and ``repair_antennas
-diode_only`` in flow/aflao_rast/post_global_route.tcl), following the cause recorded for the stop of release
1.2's development run. Run first ahead of the hook's own repairs, ``repair_design`` stopped on
``[ERROR EST-0104] inconsistent parasitics state``; the diodes now come after them. With that, global routing
inserted 106 and 1 diodes and no jumper, and the first ECO round repaired and routed.

The second ECO round still stopped on ``RSZ-0074``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout2463/X' and net 'net2458' at grid (2350800, 1213200): found route to 1 pins, expected 3

No jumper had been inserted anywhere at the top, so jumpers were not the cause this time. The net carries the
reset from the top's synchronizer to ``u_channel2/rst_n``, and the round was rebuffering it for the worst
path of the flow constraints, ``rst_n`` through the synchronizer's test bypass into ``u_channel2/rst_n``
against the 5 ns bound of the ports constraints, at -0.438 ns. That path exists only with ``test_mode`` at 1.
Sign-off holds ``test_mode`` at 0 in ``func`` and ``bist`` and bounds ``rst_n`` at 20 ns in ``shift``; the
views without the driving cell made the partition's reset recovery arc 0.27 ns larger, which the flow's 5 ns
could no longer hold. Two changes followed:

* the top's backend constraints bound ``rst_n`` into the partitions' ``rst_n`` pins at 20 ns, as sign-off's
  ``shift`` does (flow/aflao_rast/backend.sdc, with its reason), so the rounds no longer rebuild that tree;
* the top's ECO rounds make the global routes again before the repair (``ECO_FRESH_GLOBAL_ROUTE``), since the
  stored routes of ``net2458`` reached one of its three loads.

With both, the development run went through both ECO rounds (the second ended at +0.14 / +0.15 ns on the
flow's own estimate) to the hand-off views. A partial sign-off of that top (timing, layout, logic and project
checks, decks left out) passed every timing and layout check with +0.259 / +0.150 ns, and the flat check in
``func`` read a spine share of 0.065 ns at the slow and 0.067 ns at the fast corner (skew 0.515 and 0.258 ns).
The closing build gave the same layouts and figures (runs/r27_closing_build.rst).

Not checked here: the spine's delay stages are traced after the tree stage's repair, not after the ECO
rounds. The views still carry the test-mode arcs that the flow constraints time with the test controls
free (see the boundary comparison in runs/r27_closing_build.rst).
