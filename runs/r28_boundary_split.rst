Sign-off against the flat check at the partition pins, by cause
=================================================================

The top's sign-off times the four ``rast_channel`` copies by their Liberty views, and the flat check times
them by their netlists. runs/r27_closing_build.rst left open why sign-off reads 0.04 to 0.28 ns more slack
than the flat check on most pin groups. This record splits those differences by cause. Every run below read
the outputs of the closing build of release 1.3 (commit b242a08) and wrote only under build/boundary_split/.

Runs
----

scripts/flat_timing.tcl now takes ``FLAT_STDCELL_LIBERTY``, a folder of standard-cell Liberty files that
replaces the kit's copy. The SRAM views still come from the kit, as in sign-off. The flat check ran at every
mode and corner of ``make checks``, once with the default and once on the flow platform's copy::

    FLAT_REPORTS=build/boundary_split/flat_kit FLAT_CORNERS=slow scripts/flat_timing.sh func
    FLAT_STDCELL_LIBERTY=$FLOW_HOME/platforms/ihp-sg13g2/lib \
      FLAT_REPORTS=build/boundary_split/flat_platform FLAT_CORNERS=slow scripts/flat_timing.sh func

and the same for ``func`` at the typical and fast corners, ``bist`` and ``shift`` at the slow and fast
corners (14 sessions, 90 to 118 s each, all ``result=PASS``). With the default, every file of every session
(reports, ``boundary.txt``, summaries and ``sta.log``) is byte for byte the same as in build/checks/flat_timing,
so the check is unchanged.

To read paths, one session per mode and corner was built as scripts/boundary_signoff.tcl builds the top's
sign-off session, with the view read from the build, and one as scripts/flat_timing.tcl builds the flat session
on the platform's Liberty, in ``func`` (slow, typical, fast) and ``shift`` (slow, fast). Each wrote the worst
path of each pin group with ``report_checks -format full_clock_expanded``, and then the worst path through the
partition pin that the other session had found worst. These session scripts are kept with their outputs in
build/boundary_split/ and are not committed. The sign-off sessions gave the slacks of build/boundary/ to the
last digit, and the flat sessions those of build/boundary_split/flat_platform.

The two Liberty copies
----------------------

The kit's copy is revision 0.1.4 and the flow platform's copy is revision 0.1.3, at all three corners. Of the
84 cells, most differ only in their pin capacitance ranges (about 195 pins at the slow corner, which 0.1.3 gives
with both bounds at the nominal value), in ``sdf_cond`` and footprint spelling and in the ``clear`` syntax of the
flops. Timing or power tables differ in ``sg13g2_a21oi``, ``a22oi``, ``nand4``, ``nor4``, ``o21ai`` and the
reset flops (``dfrbpq``, ``sdfrbp``). OpenSTA takes the upper bound of a range on late paths and the lower bound
on early paths, so the kit's copy makes the flat check more pessimistic on both setup and hold
(runs/r14_port_reference.rst).

Results
-------

Worst slack through the partition pins (ns), clock, scan and test pins left out on both sides. ``bist`` gave
the same figures as ``func`` at both corners in every column. The library's part is the flat check on the kit's
copy minus the flat check on the platform's, and the rest is the flat check on the platform's copy minus
sign-off.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - group
     - sign-off
     - flat
     - flat, platform Liberty
     - library's part
     - rest
   * - ``func``, ``bist``
     - slow
     - into, setup
     - 2.114
     - 6.183
     - 6.256
     - -0.073
     - +4.142
   * -
     -
     - into, hold
     - 2.268
     - 1.988
     - 2.053
     - -0.065
     - -0.215
   * -
     -
     - out of, setup
     - 2.965
     - 2.743
     - 2.944
     - -0.201
     - -0.021
   * -
     -
     - out of, hold
     - 1.312
     - 1.254
     - 1.326
     - -0.072
     - +0.014
   * - ``func``
     - typical
     - into, setup
     - 5.178
     - 7.576
     - 7.630
     - -0.055
     - +2.452
   * -
     -
     - into, hold
     - 1.332
     - 1.151
     - 1.200
     - -0.049
     - -0.131
   * -
     -
     - out of, setup
     - 5.663
     - 5.512
     - 5.649
     - -0.136
     - -0.014
   * -
     -
     - out of, hold
     - 0.809
     - 0.762
     - 0.816
     - -0.054
     - +0.007
   * - ``func``, ``bist``
     - fast
     - into, setup
     - 6.879
     - 8.359
     - 8.402
     - -0.043
     - +1.523
   * -
     -
     - into, hold
     - 0.823
     - 0.688
     - 0.727
     - -0.039
     - -0.096
   * -
     -
     - out of, setup
     - 7.198
     - 7.088
     - 7.187
     - -0.099
     - -0.011
   * -
     -
     - out of, hold
     - 0.506
     - 0.469
     - 0.512
     - -0.043
     - +0.005
   * - ``shift``
     - slow
     - into, setup
     - 12.961
     - 11.657
     - 11.729
     - -0.072
     - -1.232
   * -
     -
     - into, hold
     - 2.268
     - 2.069
     - 2.128
     - -0.059
     - -0.139
   * -
     -
     - out of, setup
     - 32.965
     - 32.742
     - 32.944
     - -0.201
     - -0.021
   * -
     -
     - out of, hold
     - 1.312
     - 1.254
     - 1.326
     - -0.072
     - +0.014
   * - ``shift``
     - fast
     - into, setup
     - 17.447
     - 16.839
     - 16.879
     - -0.040
     - -0.568
   * -
     -
     - into, hold
     - 0.823
     - 0.729
     - 0.764
     - -0.035
     - -0.059
   * -
     -
     - out of, setup
     - 37.198
     - 37.088
     - 37.187
     - -0.098
     - -0.011
   * -
     -
     - out of, hold
     - 0.506
     - 0.469
     - 0.512
     - -0.043
     - +0.005

Out of the partitions the library is nearly the whole difference, and the rest is 21 ps or less.

How the views are written
-------------------------

``write_timing_model`` sets the constraints' derates aside while it builds the model (OpenSTA's
``MakeTimingModel`` moves the derating factors out with the port delays and loads, and the arcs below agree), so
every arc of the view is written without the 5% derates, the clock tree paths too (runs/r25_views_spine.rst).
The top applies its own ``set_timing_derate -early 0.95`` and ``-late 1.05`` (cell and net delays, no
``-cell_check``) to the view in two ways:

* A clock-to-output arc is a cell delay, so the top derates it, clock tree part included. On the path from
  ``u_channel2/rd_valid`` the view's table gives 2.877 ns at the pin's 82 fF and sign-off reads 3.0210 ns, which
  is 1.05 times that.
* A setup or hold arc on an input is a timing check, so the top leaves it as written. Its value is the partition's
  data path minus its clock tree path plus the register's own check, and both paths stay underated. The hold arc
  of ``smp_trig`` at the slow corner is -0.35349 ns in the view and -0.3535 ns in sign-off's report.

So the clock tree derate (cause a) acts on arcs into the partitions only, and the same is true of the
partition's own data path from the pin to the register, which runs/r27_closing_build.rst did not name. From the
view's clock tree paths, cause a alone is 5% of 1.565 to 1.961 ns at the slow corner (0.078 to 0.098 ns), 0.052
to 0.064 ns at the typical corner and 0.037 to 0.045 ns at the fast corner.

Into the partitions, hold
-------------------------

Sign-off's worst hold path into a partition is ``smp_trig``, from ``u_acq_input/gen_channel[N].pin_trig`` to
``sample_trig`` behind two hold delay cells in the partition. The flat check's worst is the reset release from
the top's synchronizer into the partition's own synchronizer (``u_channel3/u_reset_sync/stage1``, a removal
check), which sign-off never times, because the view has no hold arc on ``rst_n``. The partition's constraints
cut hold from ``rst_n``, which is right at the partition's own level, so ``write_timing_model`` writes a setup
arc only. Through the same ``smp_trig`` pin, the paths read in both sessions give (slow corner, ns)::

    sign-off  u_channel1/clk 1.7936, smp_trig 3.6091, hold arc -0.3535, slack 2.2680
    flat      sample_trig/CLK 3.5685, data at the pin 3.6098 and at D 5.3676, hold -0.2304, slack 2.1285

The partition's clock from its pin to the register is 1.7749 ns with the late derate, of which 0.0845 ns is the
derate, and its data path from the pin is 1.7578 ns with the early derate, which left 0.0925 ns out. These add
to -0.177 ns, and the view and the boundary (the lumped pin load that the clock branch drives in sign-off,
the written arc's own clock and slew) give +0.038 ns back. Split by cause:

.. list-table:: Worst hold slack into the partitions, flat on the kit's Liberty minus sign-off (ns)
   :header-rows: 1

   * - cause
     - slow
     - typical
     - fast
   * - library copy
     - -0.065
     - -0.049
     - -0.039
   * - (a) clock tree path without derate
     - -0.085
     - -0.055
     - -0.039
   * - partition's data path without derate
     - -0.093
     - -0.056
     - -0.037
   * - view and boundary modelling, same pin
     - +0.038
     - +0.032
     - +0.020
   * - (b) worst path, the reset removal that the view does not carry
     - -0.076
     - -0.052
     - -0.041
   * - total
     - -0.280
     - -0.180
     - -0.135

Cause a from the paths (1.690, 1.100 and 0.779 ns of underated partition clock) lies inside the range that the
view's clock tree paths give. The path choice (b) is the flat check's worst, the reset removal, against the flat
check's own path through sign-off's worst pin (2.053 against 2.1285 ns at the slow corner). In ``shift`` the
reset release is not timed (``test_mode`` bypasses the synchronizers and ``rst_n`` has no hold check), both sides
take ``smp_trig``, and the split is the same without (b): -0.059 + -0.139 at the slow corner, -0.035 + -0.056
at the fast one, plus -0.003 ns at the fast corner where the flat check takes ``u_channel1`` instead of
``u_channel0``.

Out of the partitions and the reset bound
-----------------------------------------

Out of the partitions both sides take the same pins and paths (``u_channel2/rd_valid`` into
``u_readout_engine/gen_fifo[0].storage[2][16]`` for setup and ``u_channel1/mbist_fail[3]`` into
``u_mbist_controller/mbist_macro[2]`` for hold), so (b) is zero and, since the top derates the output arcs, so is
(a). The -0.021 ns left on setup at the slow corner is the boundary. The view's output arc reaches
``u_readout_engine/_4911_/A`` 11 ps early and with a slew of 0.079 in place of 0.092 ns, and the inverter then
takes 9 ps less.

In ``shift`` the worst setup path into a partition is ``rst_n`` under the 20 ns bound (``set_max_delay
-ignore_clock_latency``) on both sides. The flat check ends it through the test bypass at
``u_channel2/u_config/g_shadow_gate[4].u_gate/u_icg`` (arrival 7.8261 ns, setup 0.4454 ns), and sign-off at the
view's pin (arrival 3.2975 ns against the 3.7418 ns setup arc). The view's arc already subtracts the partition's
own clock latency, which the bound is meant to ignore, so sign-off gains that latency (about 1.02 ns at the slow
corner if the view's worst register is the same clock gate) plus 0.216 ns of data path derate. No margin fixes
this, because the view cannot time a bound that ignores clock latency. The flat check covers it with +11.657 ns.

Margin
------

The differences that a margin must cover on the views' arcs are the optimistic ones above, except the reset bound
in ``shift``. Each margin below covers the worst of them at its corner, with the library's part kept in, because
a chip integrator's sign-off on the flow platform's copy sees the same gap.

.. list-table:: Margin on partition arcs (ns)
   :header-rows: 1

   * - corner
     - setup
     - largest difference covered
     - hold
     - largest difference covered
   * - slow
     - 0.30
     - 0.222 (out of, library 0.201)
     - 0.30
     - 0.280 (into)
   * - typical
     - 0.20
     - 0.150 (out of, library 0.136)
     - 0.20
     - 0.180 (into)
   * - fast
     - 0.15
     - 0.110 (out of, library 0.099)
     - 0.15
     - 0.135 (into)

The setup margin must also cover the derates that a setup arc into a partition leaves out. Those were not read
here, because the ``rst_n`` arc masks every other pin of that group. Taken from the underated clock and data
paths of ``smp_trig`` above, with the library's part of that group, they come to 0.25, 0.17 and 0.12 ns at the
three corners, which sets the setup margin at the slow corner to 0.30 ns.

The views cannot carry the derate themselves. ``write_timing_model`` has no option to keep the derates, and the
check arcs cannot take it afterwards. ``set_timing_derate -cell_check`` would scale the whole check value, whose
clock part has the opposite sign. Derating the view's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
would change the latency figures only, since the paths read here end the clock at the view's ``clk`` pin and
the check arcs hold the partition's clock inside their value. A view would need each check arc rewritten as
1.05 times its data part less 0.95 times its clock part (the reverse for hold), and the written arc does not keep
the two parts apart.

Not checked
-----------

The margin covers only the worst path of each pin group at each mode and corner. Other pins were not compared one
by one, and setup into the partitions was read through ``rst_n`` only. The shift bound's clock latency inside the
view (about 1.02 ns) is inferred from the arc and the flat path, not read at the clock gate. ``bist`` was not read
path by path, since its figures equal those of ``func``. The clock tree path arcs were not changed in a view copy
to show that the checks ignore them; that rests on the paths read. The removal of the reset release into the
partitions is timed by the flat check only (+1.988 ns slow, +0.688 ns fast on the kit's Liberty).
