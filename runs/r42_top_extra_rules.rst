Release 1.7: the top's extra DRC rules, second and third runs
=============================================================

``make drc-extra-aflao_rast DRC_EXTRA_JOBS=2`` ran again on the release 1.7 closing build's GDS
(runs/r40_closing_build.rst), in a fresh clone of 38ac571 whose build/ links to that build's folder, so that the
GDS is the one that sign-off judged (``eco2/6_final.gds``, SHA-1 a9b65245821dceea2ad00cfa0ace5da4878752ce, the same
digest as at the first run). It writes its own folder, build/signoff/aflao_rast_extra_rules. The run started at
2026-12-25 08:56:01 UTC, first on this session's cores. The sign-off command runs the kit's maximal deck flat, on
one thread (``-rd run_mode=flat -rd threads=1``, its log to /dev/null), and the wells, front-end and back-end
decks on two.

Beside it ran only work of one to four threads each (runs/r41_open_items.rst, the density deck, CI), at most 13
threads in all besides the extra rules' own, on 15 cores.

Decks that ended
----------------

The maximal deck and the wells deck started at 09:01:26, the front-end deck at 09:08:45 and the back-end deck at
09:11:45. Each of the three smaller decks ended with no item in its report, as in the first run:

::

    wells  0 items  KLayout DRC run for tables 'nwell nbulay' completed in 436.41 seconds
    front  0 items  KLayout DRC run for tables 'activ activfiller cont contbar gatpoly gatpolyfiller latchup npnsubstratetie psd pwellblock schottkydiode thickgateox' completed in 177.73 seconds
    back   0 items  KLayout DRC run for tables 'main' completed in 165.17 seconds

Where the maximal deck spends its time
--------------------------------------

The first run's record read the Ruby interpreter's current line with gdb (``rb_sourceline``) and took the 2751
that it gave for a line of the deck. A fresh run of the same deck gives 2751 after five seconds too: the value is
line 2751 of KLayout's ``_drc_engine.rb`` (``_tcmd``, which runs every timed command), the innermost Ruby frame,
and says nothing about the deck's progress.

A Ruby backtrace names the deck's line. Taken on the sign-off run, its stderr would go into the deck's log, which
the sign-off command reads, so the backtrace was written through a file of its own: gdb moved the process's
stderr to a new file (``dup``, ``open``, ``dup2``), called ``rb_backtrace``, and put stderr back. On a diagnostic
run of the partition's deck this wrote the backtrace into the new file and nothing into the run's log. On the
top's run, the first reading (10:05:30, 1 h 4 min elapsed, 64 CPU min, 3.6 GB) gave deck line 1993,
``Abut_PWell_Tie_NAct = NAct.ext_interacting(Abut_PWell_Tie)``, a layer derived ahead of the deck's first rule,
where the diagnostic runs on release 1.6's GDS also stood after 116 CPU minutes.

The second reading, at 10:20:31, crashed the run: KLayout ended on signal 11 while gdb was attached, and the sign-off
command reported it::

    ERROR drc          2 of 3 items passed, 5069 s
    run: klayout exited with -11: no output; see .../aflao_rast_extra_rules/drc/extra.log
    SIGNOFF FAIL aflao_rast_extra_rules (not signed off): 0 passed; failed: drc

Calling into a process that is inside a C++ operation is not safe, and this run was lost to it. The run's report
also notes that the partitions are black boxes in it (``rast_channel``, passed in its own run) and that density is
not checked.

Third run
---------

The run started again at 10:30:18 UTC on the same GDS (SHA-1 unchanged), with no probe that attaches to the
process: a watcher reads its elapsed time, CPU time and memory from ``ps`` every ten minutes. The partition's
diagnostic run of the same deck (flat, one thread, its own log and report outside the build) goes on beside it
with a backtrace every two minutes, to show where the deck's time goes on a level whose run ends.

Not judged yet
--------------

The top's maximal deck is running at the time of this record.
