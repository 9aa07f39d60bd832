Release 1.5: one standard-cell Liberty and the rebuild from the folded RTL
==========================================================================

Release 1.5 builds both levels from RTL that holds CONTROL ``zoom_off`` (870adb5), and every stage reads the
PDK's standard-cell Liberty, revision 0.1.4 (e2520d2, flow/common/liberty.mk). Until release 1.4 the flow and
sign-off read the flow platform's revision 0.1.3 while the flat check read 0.1.4, so neither level was signed
off on the library that the flat check and an integrator read. The figures below come from the closing build at
39103d5 (runs/r32_closing_build.rst). A development build of the same commit in the working checkout gave the
same sign-off figures to the last digit and the same DEF and netlists.

The two Liberty revisions
-------------------------

``make liberty-compare`` (scripts/liberty_compare.py) parses both revisions at each corner and the platform's
cell LEF, and fails on any cell or pin that is in one and not the other, and on any change of direction,
function, sequential group, clock-gating or scan attribute::

    liberty_compare corner=slow_1p08V_125C revisions=0.1.3->0.1.4 cells=84/84 pins=285/285 ... differences: cells=0
      pins=0 direction=0 function=0 sequential=0 clock_gating=0 test_cell=0 lef=0 info: notation=27 timing_cells=10
      ... capacitance_pins=199 ... capacitance_largest_change=4.2% result=PASS
    LIBERTY COMPARE PASS

The typical and fast corners read the same, with the largest nominal capacitance change at 0.1% and 5.7%. Ten
cells differ in their delay, transition or check tables (``a21oi_1``, ``a21oi_2``, ``a22oi_1``, ``dfrbpq_1``,
``dfrbpq_2``, ``nand4_1``, ``nor4_2``, ``o21ai_1``, ``sdfrbp_1``, ``sdfrbp_2``), 199 pins give a capacitance
range where 0.1.3 gave one value, and 48 cells have new footprint names. Under the platform's
``MATCH_CELL_FOOTPRINT`` the resizer may now swap ``nand2b_1`` with ``nand2b_2`` and ``einvn_8`` with its
smaller sizes, which 0.1.3's names kept apart. ``make liberty-compare-bad-input`` removes ``Q_N`` of
``sg13g2_dfrbp_1`` from a run-time copy of the slow file, and the comparison fails on it against both 0.1.3 and
the LEF.

Which stage reads which file
----------------------------

Every stage reads ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_<corner>.lib`` and the
kit's SRAM views. These are lines of the closing build's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - log line
   * - synthesis and mapping (Yosys, ABC)
     - ``abc -script .../abc_area.script -liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib``
   * - floorplan to routing, both ECO rounds, the reports (OpenROAD)
     - ``read_liberty -corner slow /opt/pdk/.../sg13g2_stdcell_slow_1p08V_125C.lib`` and the same for ``fast``
   * - the views, one corner a session
     - ``read_liberty -corner fast /opt/pdk/.../sg13g2_stdcell_fast_1p32V_m40C.lib`` (abstract_fast.log), and
       the slow and typical files in theirs
   * - sign-off, every mode and corner
     - ``set ::so::libs [list "/opt/pdk/.../sg13g2_stdcell_slow_1p08V_125C.lib" "/opt/pdk/.../RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"]``
   * - flat check, power breakdown and power by corner
     - the kit's folder, as scripts/flat_timing.tcl, scripts/power_breakdown.tcl (from the sign-off run) and
       scripts/corner_power.tcl read it

No file under the closing build's folder names the platform's standard-cell Liberty, apart from the outputs of
``make liberty-compare``.

Sign-off, release 1.4 against release 1.5
-----------------------------------------

Worst slack of the three modes in ns (``bist`` equals ``func`` at both levels). Release 1.4 is the closing build
of c7e2f96 (runs/r30_closing_build.rst): its partition is the ECO configuration ``rast_channel_zoom_off``, and its
top's own layout is release 1.3's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rast_channel`` 1.4
     - ``rast_channel`` 1.5
     - ``aflao_rast`` 1.4
     - ``aflao_rast`` 1.5
   * - setup, slow / typical / fast
     - +0.207 / +1.558 / +2.291
     - +0.178 / +1.508 / +2.246
     - +0.259 / +1.772 / +2.650
     - +0.176 / +1.689 / +2.570
   * - hold, slow / typical / fast
     - +0.267 / +0.145 / +0.064
     - +0.317 / +0.186 / +0.101
     - +0.446 / +0.263 / +0.150
     - +0.451 / +0.264 / +0.151
   * - ``shift`` setup, slow
     - +7.707
     - +8.438
     - +12.746
     - +12.079
   * - ``power_mw`` (goal 42.0, 188.0)
     - 39.677
     - 40.349
     - 176.382
     - 179.093
   * - ``clock_power_mw`` (budget 10.5, 6.5)
     - 9.804
     - 10.526
     - 5.744
     - 5.700
   * - ``clock_latency_ns`` / ``clock_skew_ns``
     - 1.994 / 0.210
     - 1.961 / 0.207
     - 3.363 / 0.201
     - 3.488 / 0.047
   * - cell area (um2)
     - 587,385
     - 586,436
     - 263,614
     - 263,696
   * - IR drop
     - 0.038%
     - 0.042%
     - 0.074%
     - 0.086%

The flat check across both levels (``make checks``, worst of the modes) went from setup +0.076 / +1.611 / +2.516
and hold +0.234 / +0.113 / +0.039 ns to setup +0.171 / +1.654 / +2.544 and hold +0.319 / +0.186 / +0.101 ns,
with insertion 3.892 ns and skew 0.381 ns at the slow corner (release 1.4: 3.903 and 0.515 ns).

What moved
----------

The partition's worst setup path is still a port budget into a BIST input register (``mbist_b_addr[1]`` into
``bist_b_addr[1]``, +0.178 ns, where release 1.4 had ``mbist_a_addr[9]`` at +0.207 ns). The typical and fast
corners lost 0.05 ns on the same kind of path. Hold rose at every corner because release 1.4's worst hold was
the scan path into the ECO's spare flop, which the fold removed, and the three ``zoom_off`` registers now sit
on the chains that the scan step stitched (build/handoff_scan/rast_channel.order lists them).

The top's worst setup path is ``ro_ready`` into the readout engine's output word registers at every corner,
as in release 1.4, with 0.08 ns less. The tree stage now puts five delay stages ahead of the spine tap where it
put four, and the spine lands 0.004 ns from the partitions' mean at the slow corner where it landed 0.052 ns
short. That is why the top's own skew fell from 0.201 to 0.047 ns and the flat check's from 0.515 to 0.381 ns.
The top's ECO rounds logged the same five stages before and after their repair (``eco: spine delay stages
clk_spine_delay43594, ...``), and a round now stops if they change (1596789).

The design's power rose by 2.71 mW, four times the partition's 0.67 mW. The partition's clock network drew
0.72 mW more and is 0.026 mW over its 10.5 mW budget (doc/specification.rst, Power). The tree builder made the
same trees from the same sink counts, but ``make power-breakdown`` counts 1,517 clock buffers in 17 levels
where release 1.4 had 1,463 in 16, with 425 ``sg13g2_buf_16`` against 363, most of the new ones in the inner
levels of the register tree and the readout slots' trees. The leaves are nearly the same (786 take ``sg13g2_buf_4``, against 782).
The extra level is at the root: a repeater of the long-wire repair (``wire7097``, ``sg13g2_buf_16``) now
sits between the ``clk`` port and ``clkbuf_0_clk``, where release 1.4's port drove the root buffer directly
(clock paths in sign-off's slow setup reports of both releases). Why the inner levels grew was not traced. No
change of the tree scripts was tried in this release, so the budget is open.

Clock skew in the partition
---------------------------

Sign-off's ``clock_skew_ns`` is the spread of the register clock arrivals in ``func`` at the slow corner. In
release 1.3 it was 0.171 ns, from ``u_config/shadow_gain[10]`` (1.891 ns) to
``u_decimator/align_value[2][3]`` (2.062 ns). The metal ECO of release 1.4 hung ``shadow_zoom_off`` (the spare
flop ``spare_54_sdfrbpq_1_0``) on ``shadow_clk[0]`` beside ``shadow_enable``, and the gate's branch, balanced for
one register, moved from 1.974 to 2.101 ns, which set the 0.210 ns. In release 1.5 the pair is
``bist_a_addr[4]`` on the BIST gate's branch at 1.863 ns and ``u_config/shadow_zoom_ratio[16]`` on
``shadow_clk[2]`` at 2.070 ns (0.207 ns). The tree stage's balance step had left that gate's branch 0.069 ns late, the
largest offset that it logged.

The first build of release 1.5
------------------------------

A development build of the working checkout on these sources, before 39103d5, signed off the partition
(``SIGNOFF PASS rast_channel: 29 passed``) and then stopped at the strict antenna deck on the partition's GDS::

    marker Ant.b_Metal5 polygon: (1190.46,875.65;1190.46,876.2;1190.59,876.2;1190.59,875.65)
    ... [#sum_m1_m5] float: 200.249024032
    strict_antenna markers=8
    STRICT ANTENNA FAIL markers

All eight markers are the input of one reset-tree buffer (``fanout5236/A``) at a cumulative ratio of 200.25
against 200, on Metal4 to TopMetal2. The router's checker passed it, because it leaves Metal1 and the vias out
of the cumulative sum that the kit's deck counts. The top has repaired its antennas against limits lowered by
10% since release 1.2 for this reason, and 39103d5 gives the partition's ECO rounds the same margin. The first
round then repaired 11 nets and the strict deck found no marker on either level.

That build also ran the bench without the four ``zoom_off`` tests, because the fold had dropped them with the
``zoom_off`` design files, and top mutant 92 (``shadow_zoom_off`` of channel 3 stuck at 0) survived. b19458f
joins the tests to the reset, settings, arming and merge runs again, as release 1.4 did, and mutant 92 is then
caught. The fold's commit message says that the bench passed with all tests; it ran without those four.

Top mutant 107
--------------

Mutant 107 holds ``!commit_pending`` at 1 in ``candidate`` of the zoom view of channel 0. The expression is now
``trigger_valid2 && view_enable[v] && !commit_pending && !held && room``, with ``view_enable[1] = enable &&
!zoom_off``. ``trigger_valid1`` and ``trigger_valid2`` load only while ``commit_pending`` is 0, so the term
decides only in the first cycle of ``commit_pending``, and the active set changes at the following edge at the
earliest. In that cycle the mutant's zoom view can take a trigger only when the old active CONTROL has
``enable`` at 1 and ``zoom_off`` at 0, so on a channel whose active ``zoom_off`` is set it changes nothing.

The COMMIT and the trigger each pass five registers on their way in, so the one trigger decided in that cycle
enters at the edge at which the COMMIT ends, which opens the COMMIT row's free window (specification, Latency
bounds). The bench drops a trigger offered in the cycle that drives a COMMIT's last word, and its model treats
the window as undecided, so no bench run can see the mutant. It is not harmless: on a channel that has been idle
for 32 cycles, ``load`` falls in the same cycle, and the zoom view would queue a start computed with the old
delay and ratio and draw the sweep with the new set, which the specification rules out (Configuration sets).
Two development proofs on copies of these stages showed the timing (PASS, and FAIL at step 7 with the entry
one cycle later) and that the design never accepts in a load cycle while the mutant does (a cover at step 32).
They are not committed, and the mutant stays a survivor that the locked bench cannot reach.

Not checked
-----------

The clock network budget of the partition is missed by 0.026 mW. The mutant proofs' harnesses read
``zoom_off`` as a free input or leave it open, and read_slang leaves an unconnected input undriven without a
warning, so a harness that forgets a new port is not caught by the proof flow.
