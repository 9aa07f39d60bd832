Release 1.7: the top's extra DRC rules, second and third runs
=============================================================

``make drc-extra-aflao_rast DRC_EXTRA_JOBS=2`` ran again on the release 1.7 closing build's GDS
(runs/r40_closing_build.rst), in a fresh clone of 38ac571 whose build/ links to that build's folder, so that the
GDS is the one that sign-off judged (``eco2/6_final.gds``, SHA-1 a9b65245821dceea2ad00cfa0ace5da4878752ce, the same
digest as at the first run). It writes its own folder, build/signoff/aflao_rast_extra_rules. The run started at
2026-12-25 08:56:01 UTC, first on this session's cores. The sign-off command runs the kit's maximal deck flat, on
one thread (``-rd run_mode=flat -rd threads=1``, its log to /dev/null), and the wells, front-end and back-end
decks on two.

Beside the second run ran only work of one to twelve threads (runs/r41_open_items.rst, the density deck, CI at
eight jobs), at most 13 threads besides the extra rules' own, on 15 cores. Beside the third run ran the density
deck (four threads), CI (eight jobs, 12:25 to 12:40) and the two deep-mode runs below (six and two threads asked
for, one busy in each): at most 16 threads asked for besides the extra rules' own, and about 11 busy.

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
top's run, the first reading (10:05:30, 1 h 4 min elapsed, 64 CPU min, 3,573,068 KiB resident) gave deck line 1993,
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

The run started again at 10:30:18 UTC on the same GDS (SHA-1 unchanged), and its maximal deck at 10:35:23, with no
probe that attaches to the process: a watcher read its elapsed time, CPU time and memory from ``ps`` every ten
minutes (resident 3,572,596 KiB up to 13:08, 3,891,384 KiB from 13:18). A diagnostic run of the partition's deck in the same flat mode,
with its own log and report and a backtrace every two minutes, stood at deck line 1993 from its 10th to at least
its 35th CPU minute, and was stopped at 10:39 to leave its core to the runs below.

At 13:47:44, when this session landed, the third run's maximal deck had run 3 h 12 min (3 h 12 min of CPU, 3,891,384
KiB resident) and had not ended. Its position is not known, since nothing attaches to it. The watcher's last reading before the stop,
14:28:39, gave 3 h 53 min (resident 5,155,012 KiB, rising since 14:08), and the deep-mode top run had not ended
either at 14:32. The run ends with the session's stop. The top's run has therefore had no five hours alone on its cores in any session: 3 h 3 min in the first,
1 h 24 min in the second (lost to the probe) and 3 h 12 min in the third. The top's extra rules are not judged.

Deep mode beside it
-------------------

The deck's own default is deep (hierarchical) mode; the sign-off command sets flat. The same deck ran in deep
mode, outside sign-off, on a copy of the top run's checked GDS (same SHA-1, 89a4b209...) with six threads, and on
the partition's checked GDS of its sign-off extra-rules run with two, each with its own report and log:

* Partition: 0 markers. The deck's 292 ``Rule ...: N error(s)`` lines equal those of the sign-off command's
  flat run line for line (all 0). 9,468 s by the deck's figure (flat: 11,531 s), 2 h 37 min 50 s wall, 9,798 s
  of user CPU, at most 3,681,292 KiB resident, from 10:39:02 to 13:16:52.
* Top: had not ended at 13:47:44 after 3 h 9 min (3 h 11 min of CPU, one thread busy, 3,663,364 KiB resident).

Deep mode on the partition therefore gives sign-off's flat result in 82% of its time, and would stand in for the
top once it ends; neither top run ended here.

Next run
--------

The top's run is started first in the next session, on the same GDS, and left alone for at least five hours, with
the deep-mode run beside it. A probe that calls into the process is not used again.
