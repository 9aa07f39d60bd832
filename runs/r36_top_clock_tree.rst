Release 1.7: the top's spine tree
=================================

Release 1.6's top clock network drew 7.425 mW against its 7.21 mW budget, and the top's own skew had grown from
0.047 ns to 0.232 ns with the same registers as release 1.5. This record traces both to the tree builder's input on
the release 1.6 databases (the closing build of 9b55547) and gives the fix in the top's tree scripts.

Cause
-----

The trunk script hands the builder the spine tap alone (``-clk_nets clk_spine_tap_net``), so the builder balances
the spine tree to nothing outside it: it spans one H-tree over the bounding box of its sinks, and the spine's
latency is then matched to the partition registers by delay stages ahead of the tap. The builder's own lines for
the two releases, from the tree stage's log::

    release 1.5  [INFO CTS-0019]  Total number of sinks after clustering: 254.
                 [INFO CTS-0025]     Width:  22.2046.      [INFO CTS-0026]     Height: 70.6567.
                 [INFO CTS-0018]     Created 385 clock buffers.
                 [INFO CTS-0012]     Minimum number of buffers in the clock path: 10.
                 [INFO CTS-0013]     Maximum number of buffers in the clock path: 10.
                 [INFO CTS-0101]  Average sink wire length 933.23 um
                 [INFO CTS-0207]  Dummy loads inserted 29
    release 1.6  [INFO CTS-0019]  Total number of sinks after clustering: 279.
                 [INFO CTS-0025]     Width:  41.3684.      [INFO CTS-0026]     Height: 72.8786.
                 [INFO CTS-0018]     Created 418 clock buffers.
                 [INFO CTS-0012]     Minimum number of buffers in the clock path: 11.
                 [INFO CTS-0013]     Maximum number of buffers in the clock path: 12.
                 [INFO CTS-0101]  Average sink wire length 1262.83 um
                 [INFO CTS-0207]  Dummy loads inserted 106

The region's width is in the builder's 18.9 um segment units, so it grew from 420 um to 780 um. The sink that moved
is a group: in release 1.6 the placer put 71 top registers in the horizontal corridor between the partitions, up to
325 um east and 187 um west of the spine (``ro_data`` and ``skid_data`` east, toward the host-link ports, and the
command decoder's ``buffer`` and ``word_data`` west). Release 1.5 had every top register between x = 2,000 and
2,500 um. The registers east of the spine are among the 76 that ``ready_select`` (4969707) now feeds from
``ro_ready``, whose port is on the east edge. Why the command registers moved west was not traced.

The wider region gave the H-tree longer segments at every level, one or two more buffers on each path and 106
dummy loads against 29 (27 ``buf_16``, 11 ``buf_8`` and 68 inverters, against 2, 1 and 26). Of the 106, 92 sit in
the spine below ``clk_spine_tap``, 10 east and 4 west of it, 82 on the last level and 24 on the level above it.
Because the tree was deeper, the spine needed only 2 delay stages ahead of the tap, against 5 in release 1.5.

The skew came from four registers that the builder hung directly on level-6 buffers, which also drive leaf
buffers, one stage ahead of their neighbours. Read on the routed top at the slow corner (release 1.6, final SPEF):

========================================  ==============  =============
register clock pin                        arrival (ns)    driver
========================================  ==============  =============
``gen_channel[1].spine_data[4]``          3.340           ``clkbuf_6_36_0``
``gen_fifo[0].storage[7][59]``            3.366           ``clkbuf_6_28_0``
``ro_data[36]``                           3.379           ``clkbuf_6_52_0``
``ro_data[5]``                            3.390           ``clkbuf_6_31_0``
every other top register                  3.501 to 3.577  leaf buffers
========================================  ==============  =============

Release 1.5's top registers spread from 3.623 ns to 3.667 ns on the same reading.

Fix
---

Both changes are in the top's tree scripts and find their cells by query:

* flow/aflao_rast/clock_trunk.tcl finds the spine as the gap between the west and east partitions' outlines and
  keeps every register outside it off the spine tap, so the builder spans the spine alone.
* flow/aflao_rast/post_cts.tcl hangs those registers, in groups of up to eight ordered by distance from the spine,
  on leaf buffers of their own at each group's centre, each driven by the nearest tree buffer that drives leaves
  alone, so they see as many stages as the spine's registers. A parent at the fanout limit of 8 gives up one of
  the builder's dummy loads. It then moves registers on branching buffers behind leaves of their own
  (``isolate_register_sinks``, which the partition already ran), ahead of the spine's latency tuning.

Judged at the tree stage and global route on release 1.6's placement, with release 1.6's partition (top flow
rerun from the tree stage, 8 threads):

=====================================================  ====================  ====================
tree stage, estimated wires                            release 1.6           fix
=====================================================  ====================  ====================
sinks after clustering, region width (units)           279, 41.4             238, 13.6
clock buffers from the builder, path depth             418, 11 to 12         369, 10
dummy loads                                            106                   19
corridor leaves (registers)                            none                  10 (71)
spine delay stages, offset slow / fast (ns)            2, -0.011 / -0.010    4, -0.002 / -0.035
top skew slow / fast (ns)                              0.234 / 0.119         0.093 / 0.049
clock group power, typical, workload activity (mW)     7.48                  6.82
global route overflow, worst setup / hold (ns)         0, +0.04 / +0.15      0, +0.09 / +0.15
=====================================================  ====================  ====================

The corridor registers arrive 0.04 ns after the spine's mean at the slow corner, the latest of the top's
registers. The clock group power is OpenSTA's ``Clock`` group from scripts/cts_power.tcl with the release 1.6
sign-off workload's activity, not sign-off's figure. Sign-off's figures on the rebuilt layout are in the closing
build's record.

In the closing build
--------------------

The release 1.7 closing build (runs/r40_closing_build.rst) rebuilt both levels with this fix and the partition's
restored port repeater. The top left 70 corridor registers off the tap and hung them on ten leaves, and sign-off
read:

=====================================================  ==============  ==============
sign-off, ``aflao_rast``                               release 1.6     release 1.7
=====================================================  ==============  ==============
clock network power, typical, workload (mW)            7.425           6.680
top's own skew (``clock_skew_ns``)                     0.232           0.128
dummy loads in the routed database                     106             19
top registers' spread in the flat check, slow (ns)     0.247           0.135
spine share, slow / typical / fast (ns)                0.032 / 0.055   0.027 / 0.042
                                                       / 0.048         / 0.035
insertion, slow (ns), skew across both levels          3.782, 0.388    3.786, 0.271
=====================================================  ==============  ==============

The top's clock network holds its 7.21 mW budget with 0.53 mW to spare. Release 1.5 drew 5.700 mW at 10 ns,
6.33 mW at 9.0 ns for the same energy per cycle, so 0.35 mW of the growth since then remains. It was not traced
further: the spine now needs four delay stages against two, and its 19 dummy loads are all but one
``sg13g2_buf_16``.
