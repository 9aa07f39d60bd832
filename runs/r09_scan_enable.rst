Scan enable timed in shift
==========================

Until this run the three sign-off modes held ``scan_en`` by case analysis: 0 in ``func`` and ``bist``, 1 in
``shift``. The scan-enable network, one input buffer and a tree of fanout buffers into about 20,000 scan flops,
was therefore timed in no sign-off mode. Only the flow saw it, through the two-cycle multicycle of its own SDC.
The capture cycle after the last shift needs ``scan_en`` settled at every flop within one shift cycle, so the
network has to be timed at the shift period.

Fix
---

In ``shift`` at both levels ``scan_en`` is now free. The shift paths (``scan_in`` and each flop's Q into the next
flop's scan input), the capture paths and the scan-enable network are then all timed at the 40 ns period.
``test_mode`` stays on case analysis, because it is static for the whole scan test. The flat check
(scripts/flat_timing.tcl) reports the worst ``scan_en`` setup and hold paths in ``shift`` and fails when
``scan_en`` reaches no timing endpoint. Its new bad input, tests/cases/flat_timing_scan_en_held (the old shift
mode, with ``scan_en`` held at 1), fails for that reason::

    flat_timing mode=shift corner=slow ... result=FAIL reason=scan_en_untimed,scan_en_untimed

First run
---------

On the previous layouts (flow commit 630332a), with the new shift constraints, ``signoff --only timing`` passed
at both levels, and the flat check at the slow corner read ``scan_en_setup=13.619 scan_en_hold=1.450``. The
worst setup path of the whole shift mode was then a ``scan_en`` path, into ``u_channel3/u_rasterizer``. The
worst hold path ends at the spine's ``stat_overflow[2]`` flop, whose ``SCE`` pin the network reaches through the
``scan_en`` input buffer (``sg13g2_buf_1``, 0.73 ns of slew) and two fanout buffers::

    0.164    3.392 v scan_en (in)
    0.640    4.032 v input1932/X (sg13g2_buf_1)
    0.522    4.562 v fanout3192/X (sg13g2_buf_1)
    0.322    4.896 v fanout3191/X (sg13g2_buf_1)
    0.003    4.900 v stat_overflow[2]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)
             1.450   slack (MET)

Closing run
-----------

In the closing build (runs/r12_closing.rst) sign-off timed ``scan_en`` at both levels in ``shift``. At the top
the worst setup path of the shift mode at the slow corner runs from ``scan_en`` to the partition pin
``u_channel3/scan_en``, with +14.586 ns. The flat check, which follows the network into the partitions, read:

.. list-table::
   :header-rows: 1

   * - corner
     - ``scan_en`` setup
     - ``scan_en`` hold
     - worst hold endpoint
   * - slow
     - +13.492 ns
     - +1.054 ns
     - ``stat_overflow[2]``, pin ``SCE``
   * - fast
     - +19.911 ns
     - +0.309 ns
     - ``stat_overflow[2]``, pin ``SCE``

The reports are build/checks/flat_timing/shift.CORNER/scan_en_setup.rpt and scan_en_hold.rpt. The margin
leaves the capture cycle at 40 ns well covered, so nothing in the flow changed. The network is only as
fast as a ``sg13g2_buf_1`` input buffer allows (0.73 ns of slew on the first run), which would matter at a
shift clock several times faster than 25 MHz.
