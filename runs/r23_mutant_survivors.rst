Mutant survivors on the current RTL
===================================

The mutant check passes at both levels on the current RTL. ``rast_channel`` caught 28 of 30 general and 16 of 20
control mutants and left 29, 30, 97, 98, 105 and 110. ``aflao_rast`` caught 27 of 30 and 18 of 20 and left 0,
9, 18, 106 and 109. Each of these is a mutation that the partition and top-level mutant records already
describe, but three of them now carry other numbers. Partition 29 is the ``ready_same`` bypass that the
partition record left with a written reason only, and it now has a proof. The proof of partition 105 no longer
elaborates on the current RTL, so a copy that reads the slot clock gate stands in for it. No bench, RTL or
flow file was changed.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level
     - number
     - file and line
     - mutation
     - earlier number
     - state
   * - partition
     - 29
     - rtl/readout_buffer.sv:173
     - bank 2, bit 2 of ``return_slot & same_slot`` in ``ready_same`` stuck at 0, so a word of slot 2 that
       returns while the buffer already waits for it is not taken at once
     - 30
     - proved never used, ``p29``: ``DONE (PASS, rc=0)``, under the drawing facts below
   * - partition
     - 30
     - rtl/write_arbiter.sv:110
     - bank 0, ``partner == '0`` stuck at 0, so two points on one word are not merged
     - 31
     - queue never overflows (``p31``: ``DONE (PASS, rc=0)``). The grant cycle of a read-and-clear can move a
       readout's first beat by one cycle, which the Latency bounds section leaves free
   * - partition
     - 97
     - rtl/bank_pipeline.sv:72
     - bank 3, ``!op_clear`` stuck at 1 in ``read_request``, so clears also read port A
     - 97
     - proved equivalent, ``p97``: ``DONE (PASS, rc=0)``
   * - partition
     - 98
     - rtl/channel_config.sv:171
     - ``idle_held_count`` not reset
     - 98
     - proved equivalent, ``p98``: ``DONE (PASS, rc=0)``
   * - partition
     - 105
     - rtl/readout_buffer.sv:108
     - bank 0, ``return_slot`` not reset
     - 105
     - proved equivalent, ``p105`` (run as ``p105_gated``): ``DONE (PASS, rc=0)``
   * - partition
     - 110
     - rtl/write_arbiter.sv:208
     - ``bank_overflow != '0`` stuck at 0, so ``overflow`` is never set
     - 110
     - proved equivalent, ``p110``: ``DONE (PASS, rc=0)``
   * - top
     - 0
     - rtl/window_control.sv:193
     - channel 3 zoom view, bit 1 of the start queue read address inverted, slot 4 read as 6
     - 0
     - invariant ``p0k``: ``DONE (PASS, rc=0)``, the step to the outputs argued
   * - top
     - 9
     - rtl/write_arbiter.sv:147
     - channel 1 arbiter, bank 2, bit 1 of ``next_valid`` inverted after the first queue test, which reaches
       only ``bank_overflow``
     - 8
     - reason, the queue never overflows (``p110``)
   * - top
     - 18
     - rtl/aflao_rast.sv:284
     - ``stat_overflow[0]`` stuck at 0
     - 18
     - reason, the queue never overflows (``p110``)
   * - top
     - 106
     - rtl/window_control.sv:159
     - channel 0 zoom view, ``!commit_pending`` stuck at 1 in ``candidate``
     - 107
     - reason, the decision lies in the free window of a COMMIT
   * - top
     - 109
     - rtl/command_decoder.sv:66
     - ``word_valid`` not reset
     - 109
     - proved equivalent, ``p109``: ``DONE (PASS, rc=0)``

The reasons for 30, 9, 18, 106 and the step from ``p0k`` to the outputs of top mutant 0 are those of the
earlier records. They rest on ``window_control``, ``write_arbiter`` and ``aflao_rast``, which have not changed
since, so they still hold.

Numbers
-------

Signoff writes each mutant's change to ``mutants/mutants.csv`` in its ``--out`` folder and prints the survivors
as notes::

    note: survivor 29 (all): rtl/readout_buffer.sv:173: bit 2 of 'return_slot & same_slot' stuck at 0, in the logic of u_readout.ready_same (Yosys's $and, pin Y, bit 2 of 5)
    note: survivor 30 (all): rtl/write_arbiter.sv:110: 'partner == '0' stuck at 0, in the logic of u_arbiter.g_bank[0].partner

The note does not name the bank. In ``mutants/mutated.v`` the selected term is the one whose ``return_slot``
loads ``g_bank[2].words``, so mutant 29 is in bank 2.

To match the numbers, both checks were also run on a copy of the RTL at c0e2444, the state of the top-level
mutant record, extracted into the build folder. They gave back the recorded survivors, partition 30, 31, 97,
98, 105 and 110 and top 0, 8, 18, 107 and 109, with the same change texts as today's 29, 30, 97, 98, 105, 110
and 0, 9, 18, 106, 109. The earlier partition 30 also sits in bank 2. Comparing the two lists shows the cause.
The slot clock gates turned the read of ``slot_data`` into plain wires, which removed partition mutant 21 (a
bit of that read), so general mutants 22 to 31 each moved down by one. At the top the slot gate of channel 1,
bank 0 brought a new general mutant 6 (``GATE`` stuck at 1, caught by ``test=settings``) that moved 6 to 11 up
by one, and the CLEAR term moved ``!packet_good`` stuck at 1 from control 100 to 108 (caught by
``test=settings``), which moved 101 to 108 down by one.

Partition mutant 29
-------------------

The partition mutant record gave a reason for this mutant and no proof. The bypass matters only when bank 2
returns the word of slot 2 after the buffer has begun to wait for it. The design then loads ``beat_ready`` in
the cycle of the return, and the mutant a cycle later, once ``slot_full`` is set. The beat then leaves one
cycle later on ``rd_valid``, which is seen at the partition's ports. So the mutant is not equivalent in
general, and the question is whether legal input reaches that case.

The tightest case is the start of a readout. If word 0 is granted in cycle ``g``, word 1 leaves its zoom beat
at ``g+8`` at the earliest, so word 2 must be granted by ``g+4`` and may lose two cycles against its earliest
grant at ``g+2``. Later words have three cycles of slack, as the Reassembly depth section derives. Drawing goes
before a read-and-clear, so three cycles taken by points on bank 2 just before word 2 would reach the bypass.
The specification excludes this. Views with a ratio of 16.0 or more reach a bank at most once in 16 cycles,
and views below 16.0 are held and have drained before the readout starts.

``p29`` checks this on the partition's own logic: the arbiter, the bank 2 pipeline and the readout buffer, with
the returns of banks 0, 1 and 3 free (a late bank only holds the sends back). It asserts that the design never
takes the slot 2 bypass of bank 2. If it never does, the mutant follows the same states in every cycle. The
inputs follow these facts, argued from the specification and not proved at the top level:

* The reset is asserted in the first cycle, and the held BIST mode moves only in reset.
* Nothing is drawn before the post-reset clear has ended.
* A point that comes less than 16 cycles after its view's last one on bank 2 is from a held view. There is
  none while a readout is active, and none in the 16 cycles up to a cycle with ``drained_held``. The partition
  raises ``drained_held`` after 32 idle cycles of the held views.

``abc pdr`` did not end within the script's 3,600 s limit (it reached frame 38). The proof was therefore
written as a k-induction with ``smtbmc yices`` at depth 24, with nine lemmas on bank 2, which are proved along
with the property. They relate the issue and send counters, the words held in the slots and the read-and-clears
in flight in the pipeline, place the slot pointers and the full slots, and cover the clear. The bad-input
variant drops the rule on held views during a readout, and its bmc run fails at step 1,034. In that trace the
clear ends at step 1,025, words 0 and 1 are granted at once, points of both views take bank 2 for three cycles,
and word 2, granted at 1,030, returns at 1,034, one cycle after word 1's zoom beat. That is the case the
bypass exists for.

Proofs
------

``p105`` and ``p105_bad`` no longer elaborate, because the readout buffer now instantiates the slot clock
gate::

    readout_buffer.sv:144:5: error: unknown module 'clock_gate'

Their file lists now also read ``clock_gate.sv`` and the single-clock cell model of ``p98``. The development
runs below used copies named ``p105_gated`` and ``p105_gated_bad``, whose content the two proofs now hold. That model passes the clock through, so the slot words load in every
cycle on ``return_slot`` and not only on a return. Both copies see the same words, so the comparison still
holds. ``abc bmc3`` found the failure of ``p105_bad`` but SymbiYosys could not write its trace
(``DONE (ERROR, rc=16)``), so that variant runs on ``smtbmc yices`` and fails at step 9, as the earlier
``p105_bad`` did.

The new proofs were run with ``MUTANT_PROOFS_BUILD=/var/cache/aflao-mut/proofs scripts/mutant_proofs.sh p29
p29_bad``::

    p29       PASS              92 s
    p29_bad   FAIL             157 s, step 1034
    MUTANT PROOFS PASS 2 of 2 in 157 s

All earlier proofs, with the stand-ins for ``p105``, were then rerun on the current RTL together with the new
ones in another build folder (``MUTANT_PROOFS_BUILD=/var/cache/aflao-mut/proofs_all``, every proof but ``p105``
and ``p105_bad`` named)::

    p29       PASS             126 s
    p29_bad   FAIL             150 s, step 1034
    p105_gated_bad FAIL               4 s, step 9
    p97       PASS              10 s
    p97_bad   FAIL               1 s, step 1
    p98       PASS               4 s
    p98_bad   FAIL               0 s, step 2
    p110      PASS               1 s
    p110_bad  FAIL              38 s, step 1027
    p31       PASS               1 s
    p31_bad   FAIL              30 s, step 1027
    p109      PASS              37 s
    p109_bad  FAIL               1 s, step 6
    p0k       PASS              35 s
    p0k_bad   FAIL               1 s, step 1
    p0k_cover PASS               0 s
    p105_gated PASS             893 s
    MUTANT PROOFS PASS 17 of 17 in 894 s

An earlier run of the same set with ``p105`` and ``p105_bad`` named ended in ``MUTANT PROOFS FAIL``, with both
at ``ERROR rc=16``. Once the two proofs read the clock gate under their own names, they were run again
(``scripts/mutant_proofs.sh p105 p105_bad``)::

    p105_bad  FAIL               4 s, step 9
    p105      PASS            1010 s
    MUTANT PROOFS PASS 2 of 2 in 1010 s

Checks
------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/rast_channel.toml --only mutants -j 3``
     - ``PASS mutants 2 of 2 items passed, 257 s``
   * - ``signoff run signoff/aflao_rast.toml --only mutants -j 3``
     - ``PASS mutants 2 of 2 items passed, 481 s``
   * - both, on the RTL at c0e2444, ``-j 1``
     - PASS, 546 s and 1,358 s, the survivors of the earlier records

Not run, or still open:

* The drawing facts behind ``p29``, and the three input facts of the partition mutant record, are argued and
  not proved. Signoff's own proof is bounded, so its check still lists all six partition survivors.
* A first run of ``p29_bad`` with the lemmas in place was stopped after 57 minutes at step 302 of its bmc,
  which is why the bad-input variant leaves them out.
* ``p105`` and ``p105_bad`` are still in the proof folder and still fail, so ``scripts/mutant_proofs.sh`` with no
  names ends in FAIL.
* No other sign-off check was run. The bench ran only inside the mutant checks, where it passed with no mutant
  on.
