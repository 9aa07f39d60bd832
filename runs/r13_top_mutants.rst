Top-level mutant survivors
==========================

The mutant check of ``aflao_rast`` (``signoff run signoff/aflao_rast.toml``, check ``mutants``) on the closing
build caught 27 of 30 general and 18 of 20 control mutants and left five survivors. None of them can be caught
by a bench that follows the specification. Two can only lower an overflow flag that never rises, two change no
output, and one changes a trigger decision in the free window after a COMMIT. The bench is unchanged.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 8
     - channel 1 arbiter, one term of ``bank_overflow`` cleared
     - no output change while the queue never overflows (``p110``)
   * - 18
     - ``stat_overflow[0]`` stuck at 0
     - no output change while the queue never overflows (``p110``)
   * - 109
     - decoder ``word_valid`` not reset
     - no output change, ``p109``: ``DONE (PASS, rc=0)``
   * - 0
     - channel 3 zoom view, slot 4 of the start queue reads a slot that does not exist when no start is taken
     - no output change, invariant ``p0k``: ``DONE (PASS, rc=0)``, the step to the outputs argued below
   * - 107
     - channel 0 zoom view, ``!commit_pending`` term of ``candidate`` stuck at 1
     - survivor, the decision lies in the free window of a COMMIT

Mutants that need an overflow
-----------------------------

Mutant 18 holds the top's sticky ``stat_overflow[0]`` at 0. Mutant 8 inverts ``next_valid[1]`` where the
channel 1 arbiter checks a third leftover point against a full queue. After both of the first two points have
been queued that bit is always 1, so the inverted term is always 0. The change reaches only
``bank_overflow`` and can only clear it. The partition proof ``p110`` shows that ``bank_overflow`` never
rises, so both mutants give the same outputs as the design. That proof rests on the drawing rate fact of
the partition mutant record, which is argued from the RTL and not proved at the top level. It was not rerun.

Mutants proved
--------------

Both proofs read copies of the RTL files with ``read_slang`` and use SymbiYosys with asynchronous resets
through ``async2sync``, reset asserted in the first cycle and free afterwards, as in the partition mutant
record. ``p109`` is run with ``abc pdr`` and ``p0k`` with ``smtbmc yices`` k-induction, both unbounded. Their
harnesses and the mutant patches are in tests/cases/mutant_proofs with the partition's, and
scripts/mutant_proofs.sh runs them (``p109``, ``p109_bad``, ``p0k``, ``p0k_bad``, ``p0k_cover``).

``p109`` runs the top's ``reset_sync`` with ``test_mode`` at 0 in front of the decoder and of a copy whose
``word_valid`` has no reset. Every decoder output is compared in every cycle, ``cfg_addr`` and ``cfg_wdata``
only with ``cfg_we`` set, because the partitions read them only then. The synchronizer holds its output low
over at least one clock edge, at which ``cmd_ready`` is held low by its own reset, so ``word_valid`` is 0 when
the reset ends. The bad-input variant reads a worse copy whose ``word_valid`` keeps its value through reset,
as it would over a reset with no clock edge in it. Its ``abc pdr`` run returned FAIL, but SymbiYosys could
not write the trace (``DONE (ERROR, rc=16)``), so it was also run with ``smtbmc yices``, which failed at
step 6.

.. list-table::
   :header-rows: 1

   * - proof
     - result
     - bad input, result
   * - ``p109``
     - ``DONE (PASS, rc=0)`` after 71 s
     - ``word_valid`` held through reset: ``DONE (FAIL, rc=2)``, step 6
   * - ``p0k``
     - ``DONE (PASS, rc=0)`` after 51 s, k-induction at depth 4
     - without the ratio bound: ``DONE (FAIL, rc=2)``, step 1, on the sweep length lemma

A reset with no clock edge in it can reach the decoder only in scan capture, where ``test_mode`` bypasses the
synchronizer. There the mutant could take the last command word before the reset as a new header. Scan
capture carries no command traffic, so this was not pursued.

Mutant 0 changes one read in the start queue of ``window_control``. With no start taken in a cycle, slot 4
keeps its value through ``shifted_start[4]``, and the mutant reads address 6 there instead of 4, which gives
an undefined value. A fifth start is queued only when the head has begun at the trigger path and not yet at
the column path, which lags three words. It can only be accepted in the cycle before the head's word reaches
the column path, so slot 4 is valid only in cycles in which the head is taken and the other branch reads slot
4. ``test=arming`` fills slot 4 of the zoom view of channel 3 in 9 cycles (zoom delay 2,047 at the full
trigger rate), each of them a cycle with a start taken, as a probe bound into the RTL bench showed.

``p0k`` proves this on the unchanged ``window_control``. Slot 4 of the zoom view is valid only when
``start_hit`` is 1, in every cycle out of reset. Both ratios are assumed at 2.0 or more, as the command
decoder enforces. Delays, ratios and all other inputs are otherwise free in every cycle. The induction
uses lemmas on the word counters, the trigger pipeline, the order and distance
of the queued starts and ``last_end``. A cover run reached a valid slot 4 at step 12, so the property is not
vacuous. Without the ratio bound a zero-length sweep lets two starts share a word, a later head is then
missed by the column path, and slot 4 is held without a start (``smtbmc`` at step 14).

That the mutant then gives the same outputs is argued, not proved. The value it writes lands only in a slot
that is not valid, every slot becomes valid only by taking ``start2``, and the head is read for a decision
only while it is valid. A two-copy proof that compares the outputs (``p0``, ``abc pdr``) did not end in 30
minutes. K-induction over both copies with the same lemmas fails induction at depths 1 and 2 and did not end
at depth 3 in 6 minutes or at depth 4 in 15 minutes.

Survivor
--------

Mutant 107 drops the ``commit_pending`` term from ``candidate`` of the zoom view of channel 0. The term
matters only in the first cycle of ``commit_pending``, because ``trigger_valid1`` and ``trigger_valid2``
already carry it from the cycles before. The design meets the 24-cycle COMMIT bound of the Latency bounds
section in the specification, so a trigger that meets that cycle enters before the COMMIT ends or at most 24
cycles after it. There it may be handled without ``commit_pending`` or the outcome is free, and the two views
decide independently. The zoom view then accepts the trigger and the main view refuses it, and the sweep is
drawn with the old set before the commit takes hold. The bench offers no trigger in that window, because the
outcome there is free, so it cannot see the mutant.

Checks
------

The bench was built by hand on the mutated netlist of the closing run. It catches
mutant 1 in ``test=arming`` as the mutant check did::

    ERROR cycle 12363 channel 0 plane 0 row 4 column 3: count 1, expected 2 to 2

and passes ``test=arming`` and ``test=settings`` with each of mutants 0, 8, 18, 107 and 109.

With the bench unchanged, ``--only lock,design,bench`` passed at both levels (15 of 15 bench items each).
The top's mutant check was not rerun, so it still lists the five survivors.

The top's proofs were rerun from the committed files (``scripts/mutant_proofs.sh p109 p109_bad p0k p0k_bad
p0k_cover``)::

    p109_bad  FAIL               1 s, step 6
    p0k       PASS              61 s
    p0k_bad   FAIL               2 s, step 1
    p0k_cover PASS               1 s
    p109      PASS              82 s
    MUTANT PROOFS PASS 5 of 5 in 82 s
