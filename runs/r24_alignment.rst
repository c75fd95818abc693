.. ============================================================================
.. r24_alignment.rst  Run r24, the repaired alignment RTL through the flow
.. ============================================================================

=================================================
Run r24: the Repaired Alignment RTL through Layout
=================================================

1 Change
========

Run r24 takes the RTL of commit 9eda351 through the whole flow and ``make signoff``, on
8 threads, with the flow of release 1.2's work (spare cells, the metal-only stage) and
two flow fixes that the run itself needed (section 2). The RTL repairs three faults of
release 1.1 (Platte-SAE Design Review, findings A1 to A3):

* ``sae_timestamp`` takes x = A - S - 1.5 samples. The lane toggles its marker request
  at the second falling edge after the marked word's rising edge, and the request and
  ``sync_in`` pass alike synchronizers, so the old x held 1.5 samples of the block's own
  delay. The constant joins the carry-save levels of the arrival and the clamp input.
* ``sae_timebase`` gives the sub-set fraction G(p) = floor((8p mod 23) * 2^30 / 23) of
  the pattern position. F(c) of the edges since the last issue let the phase at an edge
  lag time by j/23 sample in the j-th issue interval, because issue edges are three
  edges (24/23 sample) apart but for two at position 22.
* ``sae_ring_rd`` keeps a flag that the synchronized write pointer has passed 1,023 since
  the lane became live. Until then a set whose oldest tap lies at or above the pointer
  fails the read check without a flag and refills the window. The guard's distance
  modulo 1,024 could not tell words left from before the lane's reset.

The run was made before the ``axi_clk`` window of finding A4 entered the constraints.

2 Flow faults met on the way
============================

The first attempt stopped at the fanout check after the global route's electrical repair
(FLW-0104): two nets of lane 2's accumulator adder, ``u_lane2/u_dpll/u_phase_next/_035_``
and its neighbour, drove nine loads each from synthesis on. ``repair_design`` counted them
as fanout violations at the clock-tree and global-route stages and left them as they were,
while ``report_check_types`` listed both. The global-route stage now puts one
``sg13g2_buf_2`` ahead of the farther half of the loads of any such net, at their centre.
Tried on the clock-tree database, both nets were split and no violator was left.

The second attempt stopped in the global route's detailed placement (DPL-0033).
Electrical repair had sized ``spare_c002_flop0`` up to ``sg13g2_sdfrbpq_2``, and the
larger flop overlapped its fixed neighbour ``spare_c002_diode0``. The spare flop is the
one spare cell that repair may touch, so it now ends the shorter row of its cluster,
where it grows into the cluster's free width or into a movable design cell. The third
attempt (commit fd5999e) ran through.

Global routing took 51 minutes, 41 of them in the electrical repair under incremental
routing, which added 1,096 to 1,243 buffers on 776 nets before the slack repair.

3 Sign-off
==========

``make signoff`` on the final database gave the verdicts below. Every check that runs
the locked bench's workload, or needs every bench run to pass, fails on the seven locked
runs that hold the rules of sections 6.2 and 6.3 as they stood: ``bench`` (12 of 19
items), ``coverage`` and ``mutants`` (no baseline), ``gatesim`` (8 of 22 items, the same
seven runs on both netlists), and ``power`` and ``ir``, whose activity comes from the
workload run on the final netlist. The power and the static drop of this layout were
therefore not measured. ``signoff/pending`` lists each with the rule that replaces the
old one.

The layout checks that do not depend on the bench passed: ``structure``, ``equiv``,
``rtl``, ``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``,
``lvs``, ``parasitics``, ``corners``, ``electrical``, ``sdc``, ``constrained``,
``exceptions`` and ``slack`` (39 of 39 items). ``clocks`` failed on clock pin slew at the
typical corner, in both modes: nine pins over 150 ps, five on one leaf of lane 3's
write branch (the worst ``u_lane3/u_ring_wr/write_row[5]$_DFF_N_/CLK`` at 157.16 ps, a
``sg13g2_buf_4`` driving five flops over 470 um) and four spare flops (150.95 to
156.24 ps, on the leaves of the spare flop trees). Run r23 had none.
``rebuilt`` is open on the two Liberty views, which are release 1.1's. ``drc`` passed
(3 of 3, in 58 minutes, density not checked). ``goals`` failed because the workload run
ended before it printed the throughput and steering figures. The verdict was SIGNOFF
FAIL with 21 checks passed (``excerpts/r24_signoff.txt``). The final layout holds 66,952
placed cells at 57.70% utilization, and 55,844 cells came out of synthesis (55,233 in
release 1.1).

Of the project's own checks of ``make signoff``, scan shift, four-state, the capture
report and utilization passed. The clock report failed at the slow corner on the skew of
``core_clk``, 0.808 ns against the specification's 0.6 ns (registers from 1.829 to 2.637
ns): the latest 26 registers are spare flops behind their per-pin slew buffers, 2.405 to
2.637 ns, while the other registers end at about 2.35 ns. At the fast corner it passed
(0.328 ns). The fill step and the spare report did not run, since the session ended
while the fill was being drawn. The hand-off views' port check found the minimum arcs of
``s_axi_awready`` and ``s_axi_wready`` 28 ps below the block at the slow corner on one
output edge, over its 20 ps tolerance.

The worst slacks of sign-off's timing are listed below against run r23, whose RTL is
release 1.1's.

======================================  ==================  ==================
Figure (sign-off)                       r23                 r24
======================================  ==================  ==================
Setup, slow corner, func                +0.180 ns           +0.294 ns
Setup, slow corner, shift               +0.999 ns           +0.958 ns
Hold, fast corner                       +0.060 ns           +0.034 ns
Hold, slow corner                       +0.146 ns           +0.136 ns
======================================  ==================  ==================

The setup target of release 1.2, +0.2 ns in each mode, is met in this run, and hold is
positive at both corners.
