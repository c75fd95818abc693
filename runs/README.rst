.. ============================================================================
.. README.rst  Table of the flow runs of the block
.. ============================================================================

===============
Platte-SAE Runs
===============

1 Runs so far
=============

Every run took the full-size block through the flow's own stages up to the
stage named. Up to placement, slack is taken with ideal clocks and placement
parasitics; from the clock tree on, with propagated clocks and the parasitics of
the stage (placement estimates at the tree, global-route estimates after global
route). Setup is taken at the slow corner (1.08 V, 125 C) and hold at the fast
corner, both with the 5% derates of the constraints. The SRAM timing is the
macro's own Liberty at each corner, with its -55 C view at the fast corner
because it has no -40 C view.

The following table lists each run. Cells are the placed instances without
the macros, area is their cell area, and utilization counts cells and macros
over the core. Overflow is the global router's total after its last iteration.
The RTL column names the version of ``rtl/sae_dpll.sv`` by the first eight
digits of its SHA-256 up to r04, and the commit of the RTL from r05 on.

.. list-table::
   :header-rows: 1
   :widths: 6 8 6 8 10 7 9 13 8 8 15

   * - Run
     - Stage
     - Order
     - Cells
     - Area (um2)
     - Util.
     - WNS core_clk (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - RTL
   * - r01a
     - place
     - 3
     - not kept
     - not kept
     - not kept
     - -1.12
     - not kept
     - not kept
     - not reached
     - before the DPLL change
   * - r01b
     - place
     - 3
     - 81,587
     - 1,137,478
     - 55.6%
     - -0.002
     - -0.002 (1 endpoint)
     - 0.051
     - not reached
     - 0d25e840
   * - r02a
     - place
     - 2
     - 57,156
     - 859,714
     - 54.5%
     - 0.003
     - 0.000
     - 0.059
     - not reached
     - 0d25e840
   * - r02b
     - place
     - 2
     - 58,398
     - 870,801
     - 54.5%
     - 0.001
     - 0.000
     - 0.051
     - not reached
     - 768b8314
   * - r03
     - place
     - 2
     - 58,360
     - 870,489
     - 54.5%
     - 0.001
     - 0.000
     - 0.051
     - not reached
     - 768b8314
   * - r04a
     - place
     - 2
     - 58,236
     - 869,887
     - 54.6%
     - 0.008 (axi_clk -0.125)
     - -0.125 (1 endpoint)
     - 0.053
     - not reached
     - b41c163 with the 3.0 ns core_rst_n budget
   * - r04b
     - place
     - 2
     - 58,555
     - 872,282
     - 54.6%
     - 0.008 (axi_clk +0.142)
     - 0.000
     - 0.053
     - not reached
     - as r04a, with port buffers
   * - r05
     - place
     - 2
     - 61,725
     - 909,635
     - 54.5%
     - 0.819 (axi_clk +0.141)
     - 0.000
     - 0.056
     - not reached
     - 8e3299e
   * - r06
     - global route
     - 2
     - 63,321 at the tree
     - 951,259 at the tree
     - 55.5% at the tree
     - 0.048 (axi_clk +0.498)
     - 0.000
     - 0.051
     - 0
     - 8e3299e
   * - r07
     - GDS, sign-off
     - 2
     - 64,717
     - 962,706
     - 55.8%
     - 0.509 (sign-off, all clocks)
     - 0.000
     - 0.059
     - 0
     - 8e3299e
   * - r08
     - GDS, sign-off
     - 2
     - 64,885
     - 964,675
     - 55.9%
     - 0.205 (sign-off, all clocks)
     - 0.000
     - 0.059
     - 0
     - 189a49d
   * - r09
     - GDS, sign-off
     - 2
     - 64,849
     - 964,120
     - 55.9%
     - 0.222 (sign-off, all clocks)
     - 0.000
     - 0.035
     - 0
     - 189a49d
   * - r10
     - ECO, sign-off
     - 2
     - 64,860
     - 964,306
     - 55.9%
     - 0.408 (sign-off, all clocks)
     - 0.000
     - 0.035
     - 0
     - 189a49d
   * - r11
     - GDS, ECO, sign-off
     - 2
     - 64,979
     - 966,593
     - 55.9%
     - 0.285 (sign-off, all clocks)
     - 0.000
     - 0.038
     - 0
     - 189a49d
   * - r12
     - ECO variants
     - 2
     - 64,979
     - 966,593
     - 55.9%
     - not signed off
     - not signed off
     - not signed off
     - 0
     - 189a49d
   * - r13
     - route, GDS, sign-off
     - 2
     - 65,856
     - 982,062
     - 56.3%
     - 0.464 (sign-off, all clocks)
     - 0.000
     - 0.047
     - 0
     - 189a49d
   * - r14
     - ECO reroute
     - 2
     - 65,856
     - 982,062
     - 56.3%
     - not signed off
     - not signed off
     - not signed off
     - 0
     - 189a49d
   * - r15
     - ECO patch, sign-off, release
     - 2
     - 65,856
     - 982,062
     - 56.3%
     - 0.464 (sign-off, all clocks)
     - 0.000
     - 0.047
     - 0
     - 189a49d
   * - r16
     - sign-off
     - 2
     - 63,437
     - 985,470
     - 56.5%
     - 0.298 func, 0.139 shift (sign-off)
     - 0.000
     - -0.0015
     - 0
     - dec26b2
   * - r17
     - ECO, sign-off timing and power
     - 2
     - 63,508
     - 988,917
     - 56.5%
     - 0.314 func, 1.050 shift (sign-off)
     - 0.000
     - 0.037
     - 0
     - dec26b2
   * - r18
     - clean-checkout sign-off, release
     - 2
     - 63,508
     - 988,917
     - 56.5%
     - 0.314 func, 1.050 shift (sign-off)
     - 0.000
     - 0.037
     - 0
     - dec26b2
   * - r19
     - fill of r17's GDS, density rules
     - 2
     - 63,508
     - 988,917
     - 56.5%
     - not timed
     - not timed
     - not timed
     - 0
     - dec26b2
   * - r20
     - clean-checkout sign-off of main
     - 2
     - 63,508
     - 988,917
     - 56.5%
     - 0.314 func, 1.050 shift (sign-off)
     - 0.000
     - 0.037
     - 0
     - dec26b2
   * - r21
     - sign-off, two spare flops a cluster
     - 2
     - 66,688
     - 1,040,223
     - 57.8%
     - 0.225 func, 1.031 shift (sign-off)
     - 0.000
     - 0.045
     - 0
     - dec26b2
   * - r22
     - ECO check stopped the flow
     - 2
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed
     - 0
     - dec26b2
   * - r23
     - sign-off, one spare flop a cluster
     - 2
     - 66,239
     - 1,025,321
     - 57.5%
     - 0.180 func, 0.999 shift (sign-off)
     - 0.000
     - 0.060
     - 0
     - dec26b2
   * - r24
     - sign-off, repaired alignment RTL
     - 2
     - 66,952
     - 1,034,954
     - 57.7%
     - 0.294 func, 0.958 shift (sign-off)
     - 0.000
     - 0.034
     - 0
     - 9eda351
   * - r25
     - sign-off, axi_clk window, leaf sizing
     - 2
     - 66,982
     - 1,034,934
     - 57.7%
     - 0.537 func, 0.947 shift (sign-off)
     - 0.000
     - 0.026
     - 0
     - 9eda351
   * - r26
     - slack and clocks, spare leaves split
     - 2
     - not counted
     - not counted
     - not counted
     - 0.425 (sign-off, func)
     - 0.000
     - 0.022
     - 0
     - 9eda351
   * - r27
     - sign-off from a clean checkout, SIGNOFF PASS
     - 2
     - 67,087
     - 1,036,169
     - 57.7%
     - 0.425 func, 0.997 shift (sign-off)
     - 0.000
     - 0.022
     - 0
     - 77bf4b8

2 Records
=========

Each run that decided something has a record beside this table.

* ``r01_first_synthesis.rst`` covers r01a and r01b, the first synthesis at
  ``FARROW_ORDER`` 3.
* ``r02_order2.rst`` covers r02a and r02b, with ``FARROW_ORDER`` 2 and shared
  tie cells.
* ``r03_lane_regions.rst`` covers r03, with the lane capture flops and the
  lane write logic held in regions of the lane strip.
* ``r04_reset_gate.rst`` covers r04a and r04b, after the AXI ready outputs
  were gated with the raw ``core_rst_n``.
* ``r05_adders.rst`` covers r05, with the wide sums of the RTL in their own
  adders.
* ``r06_trees.rst`` covers r06, the clock trees and global route.
* ``r07_first_signoff.rst`` covers r07, detailed routing, the GDS and the first
  whole sign-off run, with 0 router violations, 0 antenna nets and LVS clean.
* ``r08_closure_one.rst`` covers r08, the frozen RTL to GDS and the first whole
  ``make signoff``: every check passes or is open on one SRAM output's load, and the
  project's checks and views pass.
* ``r09_read_flops.rst`` covers r09, with the SRAM read flops placed at their pins: the
  ``B_DOUT`` load closed, and three other pins over their limits.
* ``r10_route_eco.rst`` covers r10, the electrical ECO stage on r09's routed database:
  every pin within its limit, and one clock net left open by the ECO's router.
* ``r11_eco_connectivity.rst`` covers r11, the whole flow again with the ECO's
  connectivity check: SIGNOFF PASS, and the clock match of design review R8 missed.
* ``r12_held_spines.rst`` covers r12, the ECO with the clock trunks and spines kept or
  routed afresh, judged by the clock report on sign-off parasitics.
* ``r13_wire_length.rst`` covers r13, the global-route repair by wire length: no pin
  for the ECO, and one Metal2 notch at sign-off.
* ``r14_notch_patch.rst`` covers r14 (the notch's net rerouted, stopped by the ECO's
  connectivity check) and r15 (the notch patched): SIGNOFF PASS, the project's checks
  and views, and release 1.0.
* ``r15_power_estimate.rst`` covers the power estimate on r15's clock-tree and final
  databases, beside the sign-off figure: 73.17 and 73.61 mW against 73.05 mW.
* ``r16_clock_gating.rst`` covers r16 and r17, the RTL with clock gates by function:
  51.12 mW at sign-off against release 1.0's 73.05 mW, the estimate at the tree stage
  beside it, and the reset tree and ECO fixes of r16's two timing misses. Its section 6
  covers r18, the whole ``make signoff`` from a clean checkout of commit 01e1582 and the
  release run on its database, which made release 1.1.
* ``r19_fill.rst`` covers r19, the fill of r17's GDS and the kit's density rules: every
  rule but the global TopMetal2 minimum passes on the filled copy, which stays out of
  the signed-off GDS.
* Run r20 is the whole ``make signoff`` from a clean checkout of commit 4859053, after
  the release, with the integrator bench and ``make fill``: SIGNOFF PASS with 30 checks
  passed, the figures of ``signoff.csv`` unchanged, mutants 30 of 30 and 20 of 20, and
  every project check passing (``excerpts/r20_signoff.txt``). It took 117 minutes on 8
  threads.
* ``r21_spare_cells.rst`` covers r21 to r23, the spare cells in the base layers: the
  spare flops' own trees, the power of two flops a cluster (55.67 mW), the trunks that
  the electrical ECO left open and its check that now sees them, and the causes of the
  skew of ``core_clk`` and ``axi_clk``.
* ``r24_alignment.rst`` covers r24, the RTL that repairs the arrival, the pattern phase
  and the unwritten ring words: two flow faults met on the way (a net repair left at nine
  loads, a spare flop sized up against its fixed neighbour) and the sign-off, whose
  timing passed and whose bench-based checks stay open on the locked bench's old rules.
* ``r25_window.rst`` covers r25, the same RTL with the ``axi_clk`` window's constraints
  and clock leaves sized up for slew: the sign-off's slack and clock checks passed, the
  clock report's skew fell to 0.562 ns, and the capture and spare reports were mended
  of faults of their own. Its section 5 covers r26, with the spare leaves split by
  location: slack and clocks passed, and the clock report read 0.522 ns of skew.
* ``r27_signoff.rst`` covers r27, the whole ``make signoff`` from a clean checkout of
  commit 9877351 with the testbench on the repaired rules: SIGNOFF PASS with 30 checks
  passed, 54.487 mW on the workload, 0.041% of static drop, mutants 30 of 30 and 20 of
  20, and every project check passing. It adds the alignment bench run that caught the
  one surviving mutant.

The worst paths of r02b at placement are kept in ``excerpts/place_paths.txt``.
The sign-off verdicts, the worst path of each mode and corner, and the clock and
per-lane capture reports of r07 are kept in ``excerpts/r07_*.txt``, and those of r08,
with its tree, global-route and detailed-route reports, in ``excerpts/r08_*.txt``.

The power of r15's workload by cell group, clock branch and unit is kept in
``excerpts/r15_power_breakdown.txt`` (``make power-breakdown``), and the register
groups of the release RTL, with the share of edges at which each loads and its flops
in r15's synthesized netlist, in ``excerpts/r15_register_groups.txt``
(``make register-groups``). Both are the starting point for clock gating.
