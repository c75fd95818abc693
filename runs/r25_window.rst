.. ============================================================================
.. r25_window.rst  Run r25, the repaired RTL with the axi_clk window
.. ============================================================================

=====================================================
Run r25: the Repaired RTL with the axi_clk Window
=====================================================

1 Change
========

Run r25 takes the repaired alignment RTL of run r24 (commit 9eda351, Platte-SAE Design
Review, findings A1 to A3) through the whole flow and ``make signoff`` on 8 threads,
now with the constraints of the ``axi_clk`` window (finding A4): ``axi_clk`` rises 0.10 to
0.50 ns after ``core_clk`` at the pins, taken as 0.30 ns of source latency and 0.20 ns
more uncertainty on the paths between the two clocks, for setup and hold, in both modes.
The run is at commit b07f14a, which adds one change of the clock tree stage:

* A tree buffer whose loads read more than 0.19 ns of slew at the slow corner on the
  tree's estimate takes the next drive strength (``sg13g2_buf_4`` to ``sg13g2_buf_8``),
  ahead of the balance, which then sees its delay. Run r24 had read 151 to 157 ps at the
  typical corner after routing on nine clock pins: five on one leaf of lane 3's write
  branch, a ``sg13g2_buf_4`` driving five flops over 470 um, and four spare flops. Their
  estimates at the slow corner had been 0.23 to 0.25 ns, under the old per-pin limit of
  0.25 ns, and routing added about 14%.
* A register clock pin still over 0.21 ns (was 0.25 ns) after the balance gets a buffer
  of its own beside it.

26 tree buffers were sized up and 20 spare flops got a buffer of their own (35 in r24).
On the tree's estimate the worst clock pin then read 0.189 ns at the slow corner.

2 Flow
======

Floorplan to placement took 6 minutes, the clock tree 10, global routing 15 (51 in
r24, whose electrical repair under incremental routing took 41), detailed routing 42 and
the routed ECO 35. Global routing ended with no overflow and +0.055 ns of setup on
``core_clk`` at the slow corner. After the ECO the flow's own extraction read +0.220 ns
of setup and +0.012 ns of hold.

3 Sign-off
==========

``make signoff`` gave SIGNOFF FAIL with 21 checks passed (``excerpts/r25_signoff.txt``).
``clocks`` passed every item of the clock-pin slew at every corner, and failed only on
its two pending rows for that slew, which named run r24's misses and are now removed.
With them removed, ``signoff run --only clocks`` on this database passed 40 of 40 items
(``excerpts/r25_clocks.txt``).
``drc`` (3 of 3, 63 minutes, density not checked), ``lvs``, ``routing``, ``antenna``,
``equiv``, ``rtl``, ``crossings``, ``grid``, ``electrical``, ``slack`` (39 of 39),
``corners``, ``sdc``, ``constrained`` and ``exceptions`` passed. The checks that run the
locked bench stay open as in r24, on the seven locked runs that hold the rules of
sections 6.2 and 6.3 of the Platte-SAE Interface Specification as they stood:
``bench`` (12 of 19), ``coverage``, ``mutants``, ``gatesim`` (8 of 22), ``power`` and
``ir`` (whose workload run fails, so the power and the static drop of this layout were
not measured) and ``goals`` (no throughput or steering figure). ``rebuilt`` is open on
the two Liberty views, which are release 1.1's.

======================================  ==================  ==================
Figure (sign-off)                       r24                 r25
======================================  ==================  ==================
Setup, slow corner, func                +0.294 ns           +0.537 ns
Setup, slow corner, shift               +0.958 ns           +0.947 ns
Hold, fast corner                       +0.034 ns           +0.026 ns
Hold, slow corner                       +0.136 ns           +0.111 ns
Placed cells                            66,952              66,982
Utilization                             57.70%              57.70%
Cells out of synthesis                  55,844              55,844
======================================  ==================  ==================

Setup is timed across the whole window of ``axi_clk``, so this is the first layout of the
repaired RTL signed off with finding A4's constraints. The setup target of release 1.2,
+0.2 ns in each mode, is met, and hold is positive at every corner.

4 Project checks
================

Scan shift, four-state, the clock report, utilization and the fill check passed, and the
hand-off views passed their read-back, label and port checks (1,546 port arcs within
20 ps).

The clock report passed at both corners (``excerpts/r25_clock_report.txt``): at the slow
corner ``core_clk``'s registers arrive from 1.853 to 2.415 ns, a skew of 0.562 ns
against the specification's 0.6 ns (0.808 ns in r24), and ``axi_clk``'s mean lies
+0.029 ns from ``core_clk``'s with its source latency included. The latest registers are
still spare flops behind their own slew buffers; the skew is over the plan's 0.5 ns
budget (finding F5 stays open).

The hand-off views were built again on this database at commit 01d867f, whose minimum
clock-to-output arcs lower the rising and falling output tables each by its own edge's
difference (one offset for both had left one edge of ``s_axi_awready`` and
``s_axi_wready`` 28 ps under the block in run r24): 5 minimum arcs at each corner, the
read-back and label checks passed, the port check passed 1,546 arcs within 20 ps, and
the views' bad cases were refused.

Two project checks stopped on faults of their own, found here:

* The capture report stopped at both corners with a Tcl error: the window's constraints
  leave a global variable named ``capture``, which the report took as its table. With
  its tables started empty (commit 64b693a) it passed at both corners on this database
  (``excerpts/r25_capture_report.txt``): lane capture slack at least +3.064 ns of setup
  and +3.508 ns of hold at the slow corner, clock skew at most 0.121 ns and data spread
  at most 0.254 ns within a lane.
* The spare report refused ``spare_c002_flop0``, which ends scan chain 3 and drives
  ``scan_out[3]`` through two buffers and an antenna diode: it counted neither the port
  as a scan input nor the diode as no load. With both (commit a5bba53) it passed on this
  database (170 clusters, 2,550 cells, reach 101.1 um), and a new bad case, the same flop
  also driving its cluster's NAND, is refused.

The runs of ``make signoff`` for both checks' bad inputs used the scripts as they stood
at b07f14a, so the capture report's bad case failed for the same Tcl error and not for
its finding. Both bad cases were run again with the repaired scripts on this database
(``make capture_report-fails spare_report-fails`` at commit a5bba53), and both were
refused for their findings: lane 1's delayed input failed the data spread (1.347 ns at
the slow corner), and the spare flop driving its NAND failed the spare report.

5 Run r26: spare leaves split by location
==========================================

Run r26 is the same flow at commit a9c3fbb, which splits each leaf of the spare flop
trees before the balance: the flops of a leaf are grouped greedily within 120 um, the
leaf buffer moves to its first group's centre and each other group gets a copy of the
buffer on the same input net, so every spare flop keeps its depth of tree and no long
wire is left at the leaves. The stage copied 92 leaf buffers, sized up 2 tree buffers,
and no clock pin needed a buffer of its own (20 in r25). Global routing ended with no
overflow, and the flow's extraction after the ECO read -0.023 ns of setup on
``core_clk`` at the slow corner (+0.220 ns in r25).

Sign-off's ``slack`` and ``clocks`` checks, run alone on its database, passed 39 of 39
and every clock pin's slew (``excerpts/r26_early.txt``; ``clocks`` failed only on the
two pending rows of its commit that r25 removed): setup +0.425 ns at the slow corner,
hold +0.022 ns. The clock report on that run's extraction passed at both corners
(``excerpts/r26_clock_report.txt``): ``core_clk``'s registers arrive from 1.854 to
2.376 ns at the slow corner, a skew of 0.522 ns (0.562 ns in r25), still over the plan's
0.5 ns budget, with spare flops and lane 3's ring reader among the latest.

The whole ``make signoff`` of r26 then gave the verdict of r25 (``excerpts/r26_signoff.txt``):
SIGNOFF FAIL with 21 checks passed, ``drc`` (59 minutes), ``lvs``, ``routing``,
``antenna``, ``equiv``, ``rtl``, ``crossings``, ``grid``, ``electrical`` and ``slack``
among them, ``clocks`` failed only on the two stale pending rows of its commit, and the
bench-based checks and ``rebuilt`` open as in r25. Its cell area reads 1.0362e6 um2 in
sign-off's figures (1.0349e6 in r25). Its project checks were still running when this
record was written, and are not reported.

6 Open
======

* The bench-based checks above, until the locked bench takes G(p) and x = A - S - 1.5
  samples.
* The skew of ``core_clk`` over the plan's 0.5 ns budget: 0.562 ns in r25 and 0.522 ns
  in r26.
* The project checks of r26's ``make signoff`` (scan shift, four-state, capture and
  spare reports, fill), which ran after this record.
