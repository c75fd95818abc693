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

3 Sign-off of r15
=================

The pending list was empty. ``make signoff`` (commit e2889b3, ``-j 12``) ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1376 s
   SIGNOFF PASS platte_sae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The verdict lines of every check are in ``excerpts/r15_signoff.txt``. The figures
(``runs/signoff.csv``), equal to r13's except for the notch:

- Setup +0.464 ns (``func``, slow) and +0.410 ns (``shift``).
- Hold +0.250 ns (slow) and +0.047 ns (fast).
- Electrical: every pin within its limit. The worst slew is 0.3967 ns of 0.5952, at
  ``A_DIN[13]`` of lane 0's even bank.
- 0 DRC markers over 862 rules (density not checked). LVS is clean, and every loaded net
  is extracted.
- IR drop 0.039% on ``VSS`` and 0.037% on ``VDD``, power 73.05 mW, worst clock pin slew
  107.7 ps.
- Coverage 99.33% of lines and 98.97% of branches. Mutants: 30 of 30, and 19 of 20 in
  the control set (survivor 96 in ``sae_timestamp``).
- Utilization 56.34%, with 65,856 placed cells.

4 Project checks and views
==========================

Each of the project's checks passed, and each bad case was rejected:

- scan shift through every chain;
- the four-state simulation;
- utilization: 52.10% at the floorplan, 54.49% placed, 56.34% final;
- the ECO's connectivity check, which stopped the database with one net's wiring
  removed;
- the clock report, at the slow and the fast corner:

.. code-block:: text

   core_clk  registers    5922    1.613    1.811    1.993    0.380   PASS        PASS
   axi_clk   registers      93    1.789    1.794    1.800    0.011   PASS        PASS
   axi_clk mean arrival minus core_clk mean arrival, registers: -0.017 ns (within 0.1)  PASS
   core_clk  registers    5922    0.703    0.787    0.875    0.173   PASS        PASS
   axi_clk   registers      93    0.762    0.768    0.772    0.010   PASS        PASS
   axi_clk mean arrival minus core_clk mean arrival, registers: -0.019 ns (within 0.1)  PASS

- the per-lane capture report, in ``tests/signoff/capture_report_last.txt``. The worst
  lane clock skew is 0.115 ns and the worst data spread 0.245 ns. The latest lane
  insertion is 1.443 ns, the smallest setup slack +3.042 ns and the smallest hold slack
  +3.535 ns.

``make views`` built the hand-off views and read each one back. The port check
found all 1,546 arcs of the two models within 20 ps of the block
(``excerpts/r15_port_timing.txt``). It rejected the model with one setup shifted by
0.2 ns, and the pin check rejected the abstract with a moved pin. ``make signoff``
ended with exit 0.

5 Release
=========

``signoff run signoff/platte_sae.toml --release`` (commit c82d2f5, with this run's
figures in ``runs/signoff.csv``, ``-j 8``, its own ``--out``) gave:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS platte_sae: 30 passed; not applicable: frozen, rebuilt, levels, faults

The verdict lines are in ``excerpts/r15_release.txt``. Release 1.0 is commit c82d2f5.
It holds the design files of commit e2889b3, and adds only the figures of r15's
sign-off in ``runs/signoff.csv``, which the ``record`` check compares.

6 Clean checkout
================

A clean clone of commit c82d2f5 ran ``make gds NUM_CORES=8`` and
``make signoff NUM_CORES=12``, with an empty build folder outside the project's folder.
The flow took 37.8 minutes to the GDS. Its global and detailed route reports equal
those of r13, apart from run times, and so does its ECO: no miss, and one patch. The
sign-off ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1597 s
   SIGNOFF PASS platte_sae: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare there, since the clone lies outside the project's folder.
The figures that the run wrote to its own ``runs/signoff.csv`` equal the committed
ones. Its project checks and views had not finished when this record was committed
(``excerpts/r15_clean_signoff.txt``).
