Partition timing views and the spine's clock share
=================================================

The release 1.2 closing build (runs/r21_closing_build.rst) meets the skew limit across both levels (0.396 ns
against 0.6 ns), but the top's own registers arrive 0.20 to 0.21 ns after the partition copies' registers at the
slow corner, where the specification's clock budget gives that pair 0.15 ns (Clocking, Insertion delay and
skew). This record traces the cause and gives a development run of a change, which did not reach sign-off. No
file of the repository was changed by it: the release flow stands as at 588d246.

Cause
-----

The top's tree stage (flow/aflao_rast/post_cts.tcl) balances its spine to the partition pin's arrival plus the
middle of the rising clock tree paths of the partition's slow and fast timing views. flow/common/abstract.tcl
writes those views from the partition's flow constraints, which put ``set_driving_cell -lib_cell sg13g2_buf_4``
on every input, ``clk`` too, and then calls ``set_drive 0`` on ``clk`` to take the driving cell off. It does not
take it off. The mean late arrival over the partition's 4,724 register and macro clock pins, slow corner,
sign-off's extraction, 5% derate, clock pin driven ideally, read in OpenSTA sessions of the routed partition:

.. list-table:: Partition mean sink arrival from its clock pin, slow corner (ns)
   :header-rows: 1

   * - session
     - mean
   * - flow platform Liberty, no driving cell on ``clk``
     - 1.750
   * - kit Liberty (0.1.4), no driving cell on ``clk``
     - 1.769
   * - flow platform Liberty, ``sg13g2_buf_4`` driving ``clk``
     - 2.098
   * - the same, followed by ``set_drive 0`` on ``clk``
     - 2.098
   * - the flat check, driven by the top's branch buffer (runs/r21_closing_build.rst)
     - 1.819

The driving cell adds 0.35 ns, and the view's clock tree paths carry it: 1.785 / 1.677 to 2.093 / 2.143 ns
(minimum rise / fall to maximum rise / fall) as written in the release build, 1.518 / 1.457 to 1.833 / 1.928 ns
with the driving cell removed. The spine, balanced to the middle of the first range, lands late; the library
copy is not the cause (0.02 ns). The same driving cell stands in every arc of the partition's views, so the
top's sign-off run reads the partitions' clock-to-output about 0.27 ns late at the slow corner: its setup
at the partition outputs is pessimistic and its hold there optimistic. The flat check, which reads both
netlists and no view, passes hold at every corner (+0.080 ns fast, +0.311 ns on the paths through a partition
pin in ``shift`` at the fast corner), so the released layout meets; the partition's views as handed off carry
the error. The top's own views carry the same driving cell on its ``clk``, where the port drives one trunk
buffer (0.020 pF); the effect there was not measured. The sign-off command's closing notes describe this trap
(write the views from constraints without ``set_driving_cell``).

Development run (in the closing build's clone, partition unchanged)
-------------------------------------------------------------------

Changes tried, not committed:

* abstract.tcl loads a copy of the constraints without the ``set_driving_cell`` line on ``clk`` (one line
  removed at each corner), reads sign-off's extraction of the hand-off layout where it exists, and writes the
  partition's mean sink arrival at each corner beside the view (1.750 / 1.141 / 0.800 ns slow / typical / fast);
* the top's tree stage balances its spine to that mean in place of the middle of the view's paths;
* the spine's delay stages found by their driver, since ``insert_buffer`` appends a number to the names that it
  is given, so the release flow's dont_touch on them matches no pin (ten ``STA-0363`` warnings).

Results:

* The spine took three delay stages (five in the release), offset -0.046 ns slow and -0.033 ns fast on the tree
  stage's estimate, against -0.464 / -0.210 ns with none.
* Marking the stages' nets dont_touch stopped the antenna repair after detailed routing (``ODB-0373`` on
  ``clk_root_net``); marking the stage instances instead made ``global_connect`` skip them (``ODB-0383``), which
  leaves their supply pins open. The marking was dropped.
* The top routed (base variant, 445 s). The first ECO round then stopped on ``RSZ-0074`` (``fanout2484/X``, net
  ``net2479``: a route to 1 of 8 pins) after setup repair, the failure that antenna jumpers from global routing
  caused before (runs/r19_closing_build.rst); global routing had inserted 94 jumpers and 11 diodes, as in the
  release build (93 and 10), whose ECO round had met no such net. The run was stopped there, for lack of time
  before the release records were due; no sign-off or flat figure was taken.

Next step
---------

The views without the driving cell change what the top's repair sees at every partition pin, so the top's ECO
rounds have more to do. The first ECO round's repair has to get past the jumpered net (destroying and
re-routing the nets that it cannot rebuild, or keeping the jumper insertion out of global routing at the top as
the antenna margin repair already is), and then both levels need a closing build with sign-off, the flat check
and the spine's share measured. Until then the released views of ``rast_channel`` carry the driving cell, as
listed in the README.
