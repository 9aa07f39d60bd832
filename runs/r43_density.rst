Release 1.7: the kit's density deck on both levels
==================================================

The block draws no metal or active fill, and the sign-off command does not check density (its DRC report says
"density was not checked"). ``make density`` now runs the kit's density deck (rule_decks/density.drc, deep mode,
``DENSITY_THREADS`` threads, 4 by default) on the hand-off GDS of each level and judges the markers by rule with
scripts/density_report.py:

* the minimum densities, global and in any 800 um window (AFil.g, AFil.g2, GFil.g, M1.j to M5.j, M1Fil.h to
  M5Fil.h, TM1.c, TM2.c), are met by the chip's fill; their markers are listed and not judged;
* every other rule of the deck must have no marker: the maximum densities (AFil.g1, AFil.g3, M1.k to M5.k,
  M1Fil.k to M5Fil.k, TM1.d, TM2.d), LBE.i and the slit density of slitted metal plates over 35 um (Slt.i);
* a rule that neither list names, a deck that did not end, or a report or log that cannot be read fails.

Runs
----

Both runs read the release 1.7 closing build's hand-off GDS (build/handoff, the same files as each level's
``eco2/6_final.gds``; the top's holds the four partitions), with
``make density-LEVEL DENSITY_GDS_DIR=<build>/handoff DENSITY_OUT=<build>/density`` from the working checkout, four
threads:

.. list-table:: Densities (%) and markers
   :header-rows: 1

   * - layer
     - kit's limits (global)
     - ``rast_channel``
     - ``aflao_rast``
   * - Activ
     - 35 to 55
     - 31.77
     - 30.74
   * - GatPoly
     - at least 15
     - 19.70
     - 19.74
   * - Metal1
     - 35 to 60
     - 26.48
     - 25.14
   * - Metal2
     - 35 to 60
     - 18.44
     - 16.62
   * - Metal3
     - 35 to 60
     - 21.90
     - 20.08
   * - Metal4
     - 35 to 60
     - 18.99
     - 17.40
   * - Metal5
     - 35 to 60
     - 10.57
     - 9.80
   * - TopMetal1
     - 25 to 70
     - 10.50
     - 10.79
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 15.95
   * - markers on minimum densities (left to the chip's fill)
     - 
     - 71
     - 315
   * - markers on every other rule
     - none allowed
     - 0
     - 0
   * - deck run time (the deck's own figure)
     - 
     - 557 s
     - 2,994 s

The minimum-density markers: ``rast_channel`` AFil.g 1, M1.j to M5.j 1 each, M1Fil.h 5, M2Fil.h 15, M3Fil.h 13,
M4Fil.h 15, M5Fil.h 15, TM1.c 1, TM2.c 1; ``aflao_rast`` AFil.g 1, AFil.g2 4, M1.j to M5.j 1 each, M1Fil.h 36,
M2Fil.h 66, M3Fil.h 59, M4Fil.h 65, M5Fil.h 77, TM1.c 1, TM2.c 1. No maximum-density, LBE or slit rule has a
marker on either level, so fill can bring every layer to its minimum without breaking a maximum in the block.
Both judgements pass (``DENSITY PASS``). The slit rule as the deck writes it flags a plate over 35 um whose
drawn slits (layer datatype 24) cover less than 6% of it; a plate with no slit at all gives no marker (the
200 um Metal3 plate of the bad input below gives none), so the slit markers say nothing about wide metal
drawn without slits. The power straps are the widest metal of both levels.

The make runs ended at 12:12:36 (top) and 12:21:58 (partition) UTC with exit status 0 and ``DENSITY PASS``; each
run's per-layer and per-rule lines equal those of a first run of the same deck by hand, before the make target
existed. A first ``make density-aflao_rast`` ended with a shell syntax error after its deck had run, because the
script's comment was edited while the run was reading it; it was run again.

Bad input
---------

tests/cases/density_metal_plate/make_plate.py writes a 200 x 200 um cell whose Metal3 covers its placement
boundary. ``make density-bad-input`` runs the judgement on it, which must fail on M3.k::

    bad input density_metal_plate: failed as expected: DENSITY FAIL plate markers on M3.k=1

Not checked
-----------

* The deck's window rules with fill drawn: no fill is drawn here, and the chip's fill is not known.
* ``make density`` is not part of ``make signoff``; it runs beside it like ``make drc-extra``.
* Wide metal without slits: the deck's slit rule does not flag it, and no other run here measures it.
