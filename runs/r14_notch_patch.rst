.. ============================================================================
.. r14_notch_patch.rst  The notch of run r13: a reroute, then a metal patch
.. ============================================================================

=========================================================
Runs r14 and r15: The Notch of r13, Rerouted and Patched
=========================================================

1 Run r14: the net routed again
===============================

Run r14 reran only the ECO stage on r13's routed database, with
``ECO_REROUTE_NETS = u_lane1/u_farrow/_2928_``. The stage destroyed that net's wiring,
routed it and the seven pad nets of the clock trees afresh, and kept the trunks and
spines. The router reported 0 violations. The stage's connectivity check then stopped
it:

.. code-block:: text

   connectivity, after the ECO: 35 drivers partially annotated, 286 unannotated of which 286 drive no load
   1 drivers miss a load that they reached before the ECO
     open: axi_clk_spine_driver/X
   [ERROR FLW-0136] 1 drivers miss a load after the ECO: axi_clk_spine_driver/X

The net lies at x = 1360.8 um, beside the ``axi_clk`` and ``core_clk`` spines on
TopMetal1 (gcell column 124). The router ripped up the kept spine and wrote it back
open, as it did with the pad net in r10. The check worked as intended: no open database
went on to the GDS.

2 Run r15: a metal patch
========================

The notch is a gap of 0.2099 um between two corners of the net's own Metal2, against
0.21 um, where its wires jog by 5 and 15 nm. Run r15 fills it with one rectangle on the
same net, added to the net's wiring (``ECO_PATCHES`` in ``flow/eco.mk``): Metal2 from
(1360.690, 2281.960) to (1360.915, 2282.715) um. The rectangle runs from the net's
wire at y = 2281.96 up to its Via2, so the net's outline there is straight. r13's GDS
has no other net's Metal2 within 0.5 um of it. A patch needs no routing, so nothing
else in the database changes:

.. code-block:: text

   before: 0 pins over a slew or load limit at 1.23 times the extracted capacitance
     u_lane1/u_farrow/_2928_: Metal2 patch 1360.690 2281.960 1360.915 2282.715 added
   no pin over a limit and no net named: the routed database passes on with 1 patches
   0 drivers miss a load that they reached before the ECO

The sign-off of r15 follows in section 3.
