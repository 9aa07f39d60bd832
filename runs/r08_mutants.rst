Partition mutant survivors
==========================

The mutant check of ``rast_channel`` (``signoff run signoff/rast_channel.toml``, check ``mutants``) on the
frozen RTL caught 27 of 30 general and 15 of 20 control mutants and left eight survivors. Two of them are now
caught by longer bench runs. Four are shown by formal proofs to change no output for the inputs that the top
level can give the partition. Two stay survivors, because all they change is the cycle in which a readout
beat leaves, and the specification leaves that cycle free.

Bench changes
-------------

Both cases extend existing runs, so the run lists in the design files are unchanged (they already hold the
limit of twelve runs).

* ``test=settings`` ends with a COMMIT to channel 0 while it draws a 256-cycle sweep, and then a write of
  gain and offset that arrives before the drain. The planes of the next two sweeps are read out and compared
  with the model, which keeps the later write in the shadow set.
* ``test=reset`` ends with four resets into BIST, taken while every bank is drawing, one cycle apart in
  phase. The SRAM model's rule that no port is enabled in the cycle before or after a ``*_BIST_EN`` change
  then sees any port A enable that the reset did not clear at once.

Mutants caught
--------------

Both were first seen failing on signoff's mutated netlist of the last run, with the changed bench built by
hand in a build folder, and then in the mutant check itself. The lines below are from that check's logs.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run
     - first failure
   * - 8
     - committed set gate open whenever reset is off
     - ``test=settings``
     - ``ERROR cycle 15795 channel 0 plane 0 row 0 column 33: count 3, expected 2 to 2``
   * - 93
     - bank 3 ``read0`` not reset
     - ``test=reset``
     - ``ERROR sram: aflao_rast_tb.dut.u_channel1.g_bank[3].u_sram.u_macro: port A enabled next to an
       A_BIST_EN change at 292005000``

Mutants proved
--------------

Each proof runs on copies of the RTL files, read with ``read_slang`` and checked with SymbiYosys (``abc pdr``,
unbounded, asynchronous resets through ``async2sync``, reset asserted in the first cycle and free afterwards).
The harnesses, the SymbiYosys files and each mutant as a patch to its own copy of the RTL file are kept in
tests/cases/mutant_proofs, and scripts/mutant_proofs.sh builds the copies and runs every proof. Every proof
also has a variant with a bad input, which must fail, and did.

The proofs were rerun from the committed files in a clean build folder, two at a time. All five passed and all
five bad-input variants failed at the steps given below (``p31_bad`` drops the rate assumption, as ``p110_bad``
does, and fails at step 1027). The script ended with ``MUTANT PROOFS PASS 10 of 10 in 1660 s``. ``p105`` took
1,659 s (626 s before) on the same AIG, because pdr shares its time between the two properties by time limits.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - proof
     - result
     - bad input, result
   * - 105
     - bank 0 ``return_slot`` not reset
     - ``p105``: arbiter, bank 0 pipeline and readout buffer, with a second readout buffer whose bank 0
       ``return_slot`` takes any value in reset, on the same grants and returns; all outputs compared
     - ``DONE (PASS, rc=0)`` after 10 min 26 s
     - copy that also takes any value at a readout start: ``DONE (FAIL, rc=2)``, step 9
   * - 98
     - ``idle_held_count`` not reset
     - ``p98``: both configuration copies and the readout buffer; ``drained_held`` of the two copies agrees
       in every cycle with a readout request pending, and it is read nowhere else
     - ``DONE (PASS, rc=0)``
     - without the request assumption below: ``DONE (FAIL, rc=2)``, step 2
   * - 97
     - bank 3 clears also read port A
     - ``p97``: arbiter with both pipelines on bank 3, port A data free but shared when both copies read.
       Returns and port B pins are equal. The mutant's port A never reads the address that port B writes at
       the same edge, and never reads in reset or in the cycle after it
     - ``DONE (PASS, rc=0)``
     - mutant 93 put into the same copy: ``DONE (FAIL, rc=2)``, step 1
   * - 110
     - ``overflow`` never set
     - ``p110``: the design's arbiter never raises ``bank_overflow``, so ``stat_overflow`` is 0 in both
     - ``DONE (PASS, rc=0)``
     - without the rate assumption below: ``DONE (FAIL, rc=2)``, step 1027

The proofs of 98, 110 and 97 (and of 31 below) each rely on one fact about the partition's inputs, listed
below in that order. The facts are taken from the RTL and the specification and were not proved at the top
level.

* A readout request (``rd_req``) comes 32 or more cycles after the partition leaves reset. The decoder takes a
  READOUT packet only with ``cmd_ready``, which needs ``stat_ready`` of all four partitions, and that rises at
  the end of the 1,024-cycle clear (never in BIST mode).
* Nothing is drawn before ``stat_ready``, because drawing is disabled after reset and the first COMMIT needs
  ``cmd_ready``. Each view reaches a bank at most every second cycle, because consecutive columns go to
  consecutive banks and at most two columns of a view end in one word.
* The held BIST mode moves only while reset is asserted, since the top loads it only then and the partition
  leaves reset at the same edge.

Survivors
---------

Mutant 30 drops the return bypass of slot 2 in ``ready_same`` of one bank. The bypass is needed only when that
bank returns a word after the buffer has begun to wait for it, that is, when its grant is four or more cycles
late. The reassembly depth derivation in the specification bounds the delay to two cycles, so no legal input
reaches it. If it were reached, the beat would leave one cycle later with the same data. No proof was made,
because it needs the drawing rate bound inside the partition together with the readout sequencing.

Mutant 31 turns off the merge of two points on one word in bank 0, so such a pair takes two bank cycles. The
counts are unchanged, because the pipeline forwards between back-to-back operations on one word, and the queue
still never overflows (``p31``, the ``p110`` proof on this copy: ``DONE (PASS, rc=0)``). What remains is the
grant cycle of a read-and-clear, which can move the first beat of a readout by one cycle. Latencies between
ports are free apart from the bounds in the specification's Latency bounds section, so a bench that follows the
specification cannot see it.

Results
-------

.. list-table::
   :header-rows: 1

   * - bench
     - general caught
     - control caught
     - survivors
   * - before (last sign-off run)
     - 27 of 30
     - 15 of 20
     - 8, 30, 31, 93, 97, 98, 105, 110
   * - after (``--only bench,mutants``, 336 s at four threads)
     - 28 of 30
     - 16 of 20
     - 30, 31, 97, 98, 105, 110

Signoff's own proof is bounded, so it still lists 97, 98, 105 and 110 as survivors. With the longer runs the
bench passed with no mutant on at both levels (``--only lock,design,bench``, 15 of 15 items each), and so did
``gatesim`` (24 of 24 items each, on the synthesis and final netlists of both levels). The top level's own
mutant check was not run, and the three input facts above are argued, not proved.
