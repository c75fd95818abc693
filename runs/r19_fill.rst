.. ============================================================================
.. r19_fill.rst  Fill of run r17's GDS and the kit's density rules
.. ============================================================================

================================================
Run r19: Fill and the Kit's Density Rules
================================================

1 Cause
=======

Every sign-off run so far noted that density was not checked, because the flow streamed
the GDS without fill. The kit's density deck (``density.drc``, KLayout, 4 threads,
9 minutes) on run r17's unfilled GDS failed 13 rules. The die counts as the chip area
(4,052,730 um2), and the windows are 800 um squares at a 400 um step.

.. code-block:: text

   Activ      Density % = 32.11%  [Min = 35.00%,  Max = 55.00%]
   Metal5     Density % =  8.29%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 17.34%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The failing rules are listed below with the worst figure of each.

==========  ==================================  =================
Rule        Failing                             Worst figure
==========  ==================================  =================
AFil.g      global Activ, at least 35%          32.11%
M1.j        global Metal1, at least 35%         25.59%
M2.j        global Metal2, at least 35%         16.93%
M3.j        global Metal3, at least 35%         19.68%
M4.j        global Metal4, at least 35%         18.87%
M5.j        global Metal5, at least 35%         8.29%
M1Fil.h     2 windows, at least 25%             23.71%
M2Fil.h     22 windows, at least 25%            8.67%
M3Fil.h     14 windows, at least 25%            9.49%
M4Fil.h     16 windows, at least 25%            6.56%
M5Fil.h     24 windows, at least 25%            2.58%
TM1.c       global TopMetal1, at least 25%      17.34%
TM2.c       global TopMetal2, at least 25%      0.00%
==========  ==================================  =================

GatPoly (21.46% against 15%) and every maximum passed. The east half of the die, which
holds logic and no macro, read lowest on Metal2 to Metal5. The macros hold 37% to 47%
of Metal1 to Metal4 inside their outlines and no Metal5 or TopMetal1.

2 Change
========

``flow/scripts/fill.py`` fills a streamed GDS and writes the result only once the fill
is complete. The script fills each layer in stages of rectangles on the 5 nm grid, each stage in the
room that the earlier ones leave, in four forked workers. Fill goes into the top cell on
the kit's filler datatype (22), 1 um inside the die (3 um on TopMetal1) and off the
macro outlines by the same margin. Activ fill keeps 1.1 um from every cell instance, and
GatPoly fill takes only what the Activ fill leaves. The spacings to existing shapes are
the kit's (MnFil.c 0.42 um, TM1Fil.c 3.0 um, AFil.c and GFil.d 1.1 um).

With the kit's metal filler patterns the die reaches 30.7% on Metal1 and 27.1% on
Metal5, since the macros are not filled over, so the script takes 4 um squares 1 um
apart first. TopMetal2 is left empty: it carries the chip's straps (design review
R11), and fill there would lie in their way.

``make checks`` gains ``fill_check`` (``tests/signoff/fill_check.py``), which holds the
filled GDS to the streamed one. Removing the fill datatypes must give back the streamed
GDS, the fill must lie in the top cell, inside the die and off the macros, Activ and
GatPoly fill must keep off every cell, and TopMetal2 must stay empty. It rejects a
Metal3 fill rectangle moved to the drawing datatype
(``tests/cases/fill_on_drawing.py``).

3 Run r19
=========

Run r19 took run r17's routed database unchanged and ran the GDS stage with
``NUM_CORES=4``, with the fill then in that stage. Streaming took 9 s and the fill 116 to 124 s
over three runs, of which Metal1 and Metal2 took about 100 s each.

.. code-block:: text

   platte_sae: 192442 cell instances, 8 macros, 508325 vias, read in 4 s
   Activ          20584 rectangles       180306 um2  0 dropped at corners
   GatPoly          530 rectangles         3710 um2  0 dropped at corners
   Metal1         53479 rectangles       482230 um2  0 dropped at corners
   Metal5        143148 rectangles      1360763 um2  2 dropped at corners
   TopMetal1      13379 rectangles       657425 um2  0 dropped at corners
   filled build/flow/final/6_final.gds in 124 s

The GDS grew from 83 to 124 MB. The kit's density deck then gave the figures below,
and of its rules only TM2.c failed. No 800 um window fell below 25% or rose above its
maximum on any layer.

==========  =========  =========  =============
Layer       Unfilled   Filled     Global limit
==========  =========  =========  =============
Activ       32.11%     36.56%     35% to 55%
GatPoly     21.46%     21.55%     at least 15%
Metal1      25.59%     37.49%     35% to 60%
Metal2      16.93%     37.01%     35% to 60%
Metal3      19.68%     39.88%     35% to 60%
Metal4      18.87%     43.29%     35% to 60%
Metal5       8.29%     41.87%     35% to 60%
TopMetal1   17.34%     33.56%     25% to 70%
TopMetal2    0.00%      0.00%     25% to 70%
==========  =========  =========  =============

4 Sign-off
==========

``density = true`` was set under ``[decks]``, and ``signoff run --only drc,lvs -j 4``
ran on the filled GDS with its own ``--out``:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1258 s
   FAIL  drc          3 of 4 items passed, 1889 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (825.20, 1227.80) in platte_sae

All 862 rules of the main and extra decks passed, the fill rules among them, and so did
every density rule but TM2.c. The block cannot meet TM2.c without taking the chip's
strap layer. With TM2.c listed as open and the GDS filled again by the same script (the
same layout as before, compared in KLayout), the same run gave:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 950 s
   OPEN  drc          3 of 4 items passed, 1766 s
   SIGNOFF PARTIAL platte_sae (not signed off): 1 passed; open: drc; not run: lock, design, ...

5 Decision
==========

The fill does not go into the signed-off GDS, and ``density`` stays off at sign-off.
With the density rules on, the ``drc`` check stays open on TM2.c for as long as the
block leaves TopMetal2 to the chip, so no run of the block could be signed off or
released. The fill also sits 0.42 um from signal wires and clock trunks, and neither
the flow's nor sign-off's extraction sees it, so the timing of a filled GDS would rest
on parasitics without the fill's coupling. ``make fill`` writes the filled copy
``build/flow/final/6_filled.gds`` from the signed-off GDS, and ``make checks`` runs
``fill_check`` and its bad case on it, so that the chip's fill step can take the
block's fill with the figures above. Density stays an open item of the design review.
Closing it needs the chip's TopMetal2 straps and fill over the block. A filled GDS that
is signed off also needs fill whose coupling the extraction counts, or fill that keeps
further from signal wires.

6 Not run
=========

The whole sign-off, ``make views`` and ``make checks`` were not run on the filled GDS.
``fill_check`` and its bad case were run alone and passed. After the decision above,
``make fill_check fill_check-fails`` filled run r18's GDS (the release 1.1 layout) in a
scratch build folder in 118 s on 4 threads, with the same rectangle counts, and both
checks passed, and ``views_check.py`` passed on the committed
abstract against the filled GDS. The flow's and sign-off's extraction read the
database, which has no fill, so no timing figure counts the fill's coupling.

In run r20, the whole ``make signoff`` of a clean checkout of commit 4859053, ``make
checks`` filled the GDS and ran ``fill_check`` and its bad case, which passed.
