Release 1.6: changes for the 9.0 ns grade
=========================================

Release 1.5 timed at 9.0 ns failed on two classes (runs/r33_grade_9ns.rst): ``ro_ready`` into the readout
registers at the top (-0.829 ns flat) and the BIST broadcast on the partition's port budget (-0.222 ns). This
record gives the change made for each, the partition clock tree's growth traced to its causes, and the runs that
decided them. The rebuild with all of them is the closing build (runs/r35_closing_build.rst).

``ro_ready`` and the command link
---------------------------------

In release 1.5 the readout slice formed ``out_enable = !ro_valid || ro_ready`` and fanned that enable out to 76
registers, so ``ro_ready`` passed three gates and five fanout buffers after its 0.95 ns of repeated wire. In
4969707 every register that ``ro_ready`` controls takes two next values from registers alone, and ``ro_ready``
selects between them in ``ready_select`` (rtl/ready_gates.sv) ahead of the register. ``cmd_ready``'s next value
goes the same way through ``ready_update``, so ``cmd_valid`` and ``cmd_last`` no longer pass the shared ``take``
term. Both modules are kept whole in synthesis (the top is synthesised hierarchically), which keeps ABC from
folding the late inputs back into the cones.

The top's synthesized netlist at 9.0 ns, timed with ideal clocks and the 5.5 ns input delay at the slow corner,
shows the intended depth::

    ro_ready (in) -> u_ready_select/_170_ buf_8 -> _171_ inv_8 -> _172_ buf_16 -> _206_ buf_16
      -> _207_ nand2_2 -> _209_ nand2_2 -> ro_data[63] D          0.513 ns after the pin
    cmd_last (in) -> u_ready_update/_6_ nand2_2 -> _7_ nor2_2 -> _8_ nor2_1 -> cmd_ready D   0.169 ns
    cmd_valid (in) -> _1581_ nand2_1 -> _1583_ nor2b_1 -> word_last D                          0.149 ns

against five gates from ``cmd_valid`` to ``cmd_ready`` before. The buffers inside ``ready_select`` are ABC's,
which the floorplan removes, and the placed tree on ``ro_ready`` is the resizer's.

No register was added, so every command, trigger and readout step acts in the cycle it did in release 1.5. The
locked testbench passed on the RTL at both levels after the change, with 8,192 readout cycles and 10,263 BIST
cycles as before. ``make rtl-equiv`` proves the two changed modules equal to their release 1.5 RTL at every
output from reset (abc pdr, 183 s and 7 s), assuming that the registers without a reset power up alike in both
copies, and each proof's bad input fails (a held ``ro_valid`` that needs a new beat as well, and a
``ready_update`` that ignores ``cmd_ready``).

Mutants on the changed RTL (``signoff run --only mutants`` on both levels, before the closing build): the top
kills 27 of 30 (90%, one set aside and one proved equivalent) and 18 of 20 control mutants (90%). The control
survivors are 106, the same change as release 1.5's mutant 107 (``!commit_pending`` stuck at 1 in the zoom
view's ``candidate``, whose reason stands in runs/r31_liberty_rebuild.rst), and 109 (``word_valid`` never
reset), which p109 proves harmless. The draw moved by one number because the RTL changed. The partition's RTL did
not change.

The change touches the readout engine's output slice, not the arbiter, the bank pipeline or the readout order.
``make model`` ran again on this RTL's commit all the same: both Murphi models pass (readout messages 1,499,131
states in 69 s, bank pipeline 2,854,265 states in 81 s), as before. The models describe the messages and the bank
cycle, not the slice's logic, so they do not check the rewrite itself.

BIST broadcast
--------------

The failing paths were the partition's first BIST registers, each behind three hold delay cells (about 2.0 ns at
the slow corner) inside a 3.6 ns share. In the flat check at 9.0 ns every BIST input path kept more than +2.5 ns,
so the top side had room. 11e1ddf gives the ``mbist_*`` inputs 4.5 ns on each side, and the same release 1.5 partition
then passes at 9.0 ns with +0.123 ns, limited by the ``A_DOUT`` capture. No register stage was added, and
``mbist_done`` keeps its cycle.

The partition clock tree
------------------------

Release 1.5's partition clock network drew 10.526 mW against 10.5 mW. Two causes were traced with the tree
builder alone on the placed databases of releases 1.4 and 1.5, with each standard-cell Liberty revision, and
with the flow's whole tree stage:

* The repeater ``wire7097`` (``sg13g2_buf_16``) between the ``clk`` port and ``clkbuf_0_clk`` comes from the
  tree builder's own ``-repair_clock_nets`` (``RSZ-0047 Found 1 long wires``, ``RSZ-0048 Inserted 1 buffers``
  in 4_1_cts.log), which the flow's tree script always passes. The root buffer sits 1,493 um from the port in
  release 1.5's placement against 1,459 um in release 1.4's, and the long-wire limit was about 1,471 to
  1,483 um. A first attempt (bdb621b) kept the port's net out of the post-tree ``repair_design``. It did not
  remove the repeater, since that repair runs after the tree builder, and was reverted (77aef4d).
* The 54 extra buffers come from the tree builder's segments on the new placement, not from the Liberty: its
  counts are the same with revisions 0.1.3 and 0.1.4 on either placement (1,004 on release 1.4's, 1,081 on
  release 1.5's). On release 1.5's placement the register tree's third segment grew from 12 to 14 wire units,
  which added a repeater and moved a row of buffers down a level (97 to 121 inner ``buf_16``), and each of three
  readout slot trees grew from 33 to 49 buffers.

The tree builder's ``sg13g2_buf_16`` count by buffer distance, on release 1.5's placement, which release 1.6
keeps (the partition's netlist and placed database are the same file as release 1.5's, since ABC maps for area
and the period does not reach placement):

.. list-table::
   :header-rows: 1

   * - distance (um)
     - 180
     - 200
     - 220
     - 230
     - 240
     - 250
     - 260
     - 270
     - 280
     - 300
   * - ``buf_16``
     - 1,185
     - 1,203
     - 1,143
     - 1,137
     - 1,137
     - 1,115
     - 1,115
     - 1,128
     - 1,128
     - 1,140

On release 1.4's placement 250 um gave the same total as 200 um. b492953 sets 250 um and drops
``-repair_clock_nets`` from the tree builder's arguments, which leaves the port driving its 1.49 mm net (release
1.4 signed off with 1.46 mm there). The flow's whole tree stage on release 1.5's placement gave 1,439 clock
buffers at 250 um against 1,517 at 200 um (346 against 426 ``buf_16``), 16 levels against 17, and 1,206 hold
buffers against 1,705, with the mean register clock arrival 0.090 ns earlier and the worst clock-net input slew
0.201 ns against 0.152 ns. An estimate from per-instance power over the tree at placement parasitics (typical
corner, 10 ns, release 1.5's activity) gave 10.145 mW against 10.692 mW, which sign-off reads 0.166 mW lower. The
figures at 9.0 ns are sign-off's, in the closing build.

Runs that decided
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - what it showed
   * - release 1.5 databases at 9.0 ns (runs/r33_grade_9ns.rst)
     - the two failing classes and the near ones
   * - top synthesis at 9.0 ns with the new RTL (build/synthtest, not kept)
     - ``ro_ready`` two gates and a buffer tree from each register, ``cmd_valid`` and ``cmd_last`` two or three
   * - partition sign-off timing on release 1.5's layout with the BIST split
     - +0.123 / +1.350 / +2.004 ns setup, hold unchanged
   * - development build at bdb621b, stopped after the partition's first routing
     - the partition's flow met timing at global route (+0.03 ns setup, +0.09 ns hold in the flow's estimate);
       the tree still had ``wire7097``, with 1,203 ``buf_16``
   * - tree builder alone and the whole tree stage at 180 to 300 um, with and without ``-repair_clock_nets``
     - the table above; the repeater goes only without ``-repair_clock_nets``, and the buffer count does not
       depend on it

Not checked here: the extra buffers' split between the ``zoom_off`` fold and synthesis on revision 0.1.4, which
both moved release 1.5's placement; the top's own tree, which was not changed.
