.. ============================================================================
.. r21_spare_cells.rst  Spare cells in the base layers, runs r21 to r23
.. ============================================================================

==============================================
Runs r21 to r23: Spare Cells in the Base Layers
==============================================

1 Change
========

Global placement now places clusters of spare cells on a staggered grid of 100 um reach,
ahead of scan stitching and tie sharing, and fixes them there (Platte-SAE Design Plan,
section 8.4). The mix was chosen from the logic cells of run r20's final netlist by
function (``excerpts/r20_cell_functions.txt``, made by ``flow/scripts/cell_table.py``).
The RTL is that of release 1.1 (dec26b2). All three runs are development runs on main,
each on 8 threads from the stage named below, with the database of the stage before
copied from the run before.

2 Run r21: two flops a cluster
==============================

The first attempt put both spare flops of each cluster into the register tree of their
stripe. The tree builder's leaf clusters of stripe 0 went from 36 to 70 and its path
depth from 6-7 to 8-9, so that tree's mean arrival rose from 1.720 to 2.389 ns on the
tree's estimate, and balancing padded every other group up to it. The clock-tree stage
also stopped in hold repair with RSZ-3009, since ``dont_touch`` on the spare flops kept
the repair off the scan path into them. Each stripe's spare flops then got a root of
their own at the tap and a balance group of their own, and the flops stayed free.

A second attempt (184 clusters) stopped in global routing with ODB-0373. Spare flops in
the macro channels on a lane clock had pulled lane 0's write branch buffer from x = 159.8
to 228.5 um, and the ``lane_clk0`` net broke the antenna rule while it was held. Only the
lane strips' clusters now take a lane clock, and grid nodes with no register within a
pitch are left out, which left 165 clusters.

The third attempt ran to GDS (62 minutes) and through ``make signoff``. The spare
report then showed three faults of the flow, which runs r22 and r23 answer:

* The clock tree's slew buffers ahead of spare flop clock pins were named after the
  flop (``spare_c137_flop1_slew10672``), so flow cells carried a spare's name. They are
  now named ``clock_slew_`` and ``clock_skew_`` first.
* Hold repair in shift mode puts buffers on the scan path behind a spare flop. The spare
  report now follows the scan path through them.
* The workload power was over the 55.0 mW budget (below).

Sign-off (``excerpts/r21_signoff.txt``) passed 25 checks, among them ``structure``,
``equiv``, ``rtl``, ``crossings``, ``electrical``, ``slack``, ``clocks``, ``power``,
``gatesim``, ``mutants`` and ``coverage``, so no check of the command needed an entry for
the spare cells. It failed ``routing``, ``lvs``, ``parasitics`` and ``drc`` on one
cause: the electrical ECO of the flow had left both clock trunks open at their spine
drivers, each with its last Metal5 segment written back as a point (M5.d at
(896.64, 27.30) and (904.80, 36.12) um). The detailed route had both trunks whole. The
ECO's own connectivity check did not see it, because the SPEF reader loses the nodes
of the nets that share their name with a clock buffer (STA-1652), so those drivers
were in its baseline. ``rebuilt`` failed with them, since ``make views`` stops on the
parasitics check.

The figures of the third attempt against run r20 (release 1.1's flow) are listed below.

======================================  ==================  ==================
Figure (sign-off)                       r20                 r21
======================================  ==================  ==================
Cells, final layout                     63,508              66,688
Utilization                             56.51%              57.83%
Workload power                          51.09 mW            55.67 mW
Clock power                             15.54 mW            18.44 mW
Sequential power                        18.44 mW            20.05 mW
Setup, slow corner, func                +0.314 ns           +0.225 ns
Hold, fast corner                       +0.037 ns           +0.045 ns
IR drop                                 0.0385%             0.052%
======================================  ==================  ==================

The spare flops cost 1.61 mW and their trees 2.90 mW, so each cluster now holds one
flop. The clock report failed at the slow corner with a skew of 0.684 ns: the latest
registers were spare flops at 2.365 to 2.549 ns behind the slew buffers, against 2.345
ns for the latest design register. Only part of the checks of ``make signoff`` ran,
since the checks' dependency on the filled GDS began to rebuild the flow with the
changed scripts and was stopped: the scan shift simulation passed with the spare flops
in the chains, and the clock report failed as above.

3 Run r22: the ECO's check on every net
=======================================

Run r22 took run r21's placed database through the clock tree again with the renamed
clock buffers. The ECO stage's connectivity check now renames the instances that share
a net's name, in its own sessions, before the extraction is read back. The baseline of
partly annotated drivers on the detailed route fell from 55 to 0, and the check stopped
the flow on exactly the fault that sign-off had found in r21 (``excerpts/r22_eco_check.txt``):

.. code-block:: text

   connectivity, detailed route: 0 drivers partially annotated, 1771 unannotated of which 1771 drive no load
   connectivity, after the ECO: 2 drivers partially annotated, 1771 unannotated of which 1771 drive no load
     open: axi_clk_trunk_buffer/X
     open: core_clk_trunk_buffer/X
   [ERROR FLW-0136] 2 drivers miss a load after the ECO: axi_clk_trunk_buffer/X, core_clk_trunk_buffer/X

The 1,771 unannotated drivers are the open outputs of the spare cells. The ECO now
routes the trunks from nothing along their held guides, as the detailed route does, and
only the spines keep their wiring.

4 Run r23: one flop a cluster
=============================

Run r23 ran from global placement with one spare flop a cluster (165 clusters, 2,475
cells) and the ECO's fresh trunks.

The flow ran from global placement to GDS in 76 minutes on 8 threads, and ``make
signoff`` followed on the same database. The electrical ECO's check found no open
(``0 drivers miss a load that they reached before the ECO``), and sign-off's
``routing``, ``lvs`` and ``parasitics`` passed. Sign-off gave SIGNOFF FAIL with 29
checks passed and only ``rebuilt`` failed: the committed Liberty views are release
1.1's, and 1,414 entries of the slow view and 1,287 of the fast one differ
(``excerpts/r23_signoff.txt``). The LEF and the constraints matched. The figures are
listed below against run r20 and the third attempt of r21.

======================================  ==================  ==================  ==================
Figure (sign-off and project checks)    r20                 r21                 r23
======================================  ==================  ==================  ==================
Spare clusters, cells                   none                165, 2,640          165, 2,475
Cells, final layout                     63,508              66,688              66,239
Utilization, final                      56.51%              57.83%              57.45%
Workload power                          51.09 mW            55.67 mW            53.73 mW
Clock power                             15.54 mW            18.44 mW            17.32 mW
Sequential power                        18.44 mW            20.05 mW            19.25 mW
Setup, slow corner, func                +0.314 ns           +0.225 ns           +0.180 ns
Setup, slow corner, shift               +1.050 ns           +1.031 ns           +0.999 ns
Hold, fast corner                       +0.037 ns           +0.045 ns           +0.060 ns
Skew, slow corner                       0.531 ns            0.684 ns            0.581 ns
Insertion, slow corner                  2.341 ns            2.549 ns            2.478 ns
Skew, fast corner                       0.225 ns            not run             0.214 ns
axi_clk against core_clk, slow, fast    -0.013, -0.008 ns   +0.026, +0.047 ns   -0.020, -0.000 ns
IR drop                                 0.0385%             0.052%              0.046%
======================================  ==================  ==================  ==================

The spare cells cost 2.64 mW of the workload, 1.78 mW of it in the clock tree, 0.94% of
utilization and 0.13 ns of setup slack at the slow corner (run to run variation
included). Setup is under the +0.2 ns target of release 1.2. The skew rose from 0.531
to 0.581 ns, within the specification's 0.6 ns and over the plan's 0.5 ns: the latest
registers are still spare flops behind slew buffers, where the tree builder's leaves
drive wires of up to 600 um. The spare tree of stripe 3 had its inner nodes at x = 380
to 530 um, in the macro column, pulled there by the channel flops, and a leaf buffer at
(529, 321) um drove five flops up to 700 um east of it. Two attempts outside the flow
did not mend it: a spare root on each side of the spine left 85 spare clock pins over
the slew limit, and stronger leaf buffers left their slew unchanged. A second call of
the tree builder with a wider cluster diameter for the spare roots stopped with
CTS-0065 in the same session.

The project checks of ``make signoff`` passed on r23: the scan shift simulation
through the nine chains with the spare flops in them, the four-state simulation, the
clock report, the capture report (lane skew 0.141 ns, spread 0.255 ns, insertion
1.440 ns at the slow corner), the utilization report, the spare report and the fill
check (``excerpts/r23_signoff.txt``). Every bad case was rejected but one, which did
not run: ``route_eco_check-fails`` required a baseline of partly annotated drivers that
is not empty, and the baseline is now empty. With that precondition relaxed to the
file's presence, the check stopped the bad case's open net on r23's database.

The spare report of r23 (``excerpts/r23_spare_report.txt``) gives a reach of 101.2 um from
the 6,019 ``core_clk`` and ``axi_clk`` registers, within 120 um, and 32,632 um2 of spare
cells (0.84% of the core). The logic cells of its final netlist by function, spares
apart, are in ``excerpts/r23_cell_functions.txt``.

The trial change of the metal-only stage ran on r23's database (section 9 of the
Platte-SAE Integration Notes describes the stage). Its change list puts
``spare_c142_delay0`` ahead of the scan input of
``u_lane3/u_farrow/product_coefficient[62]``, which had the least hold slack of the
block at the fast corner, 67.6 um from the delay cell:

.. code-block:: text

   drive   spare_c142_delay0/X                                   eco_hold0
   connect spare_c142_delay0/A                                   scan_q_865
   move    u_lane3/u_farrow/product_coefficient\[62\]$_DFF_P_/SCD  eco_hold0

The stage took 105 s on 4 threads: 18 s for the edit, 22 s to hold 64,749 nets as
special wiring, 32 s to route the 3 changed nets and 1 net whose Metal2 lay over the
delay cell's input (0 violations, 0 antenna nets), and 15 s to build the final
database. Its comparison passed on 64,779 unchanged nets, 2,791 of them clock nets.
``signoff run signoff/platte_sae_eco_trial.toml -j 6`` gave SIGNOFF FAIL with 30
checks passed and only ``record`` failed, since ``runs/signoff.csv`` holds no row of the
trial's name. ``frozen`` passed with ``base_layers``, ``ports``, ``pins``, ``outline`` and
``logic`` kept, 0 cells added, removed, resized or moved and 4 nets rerouted, and
``antenna``, ``routing``, ``drc`` and ``lvs`` passed. Timing before and after the change
is listed below (sign-off's parasitics, each corner in a session of its own, with the
constraints' derates).

================================================  ==========  ==========
Figure                                            r23         Trial
================================================  ==========  ==========
Hold of the endpoint, fast corner                 +0.060 ns   +0.346 ns
Setup of the endpoint, slow corner                7.597 ns    6.886 ns
Worst hold of the block, fast corner              +0.060 ns   +0.062 ns
Worst setup of the block, slow corner, func       +0.180 ns   +0.180 ns
Workload power                                    53.73 mW    53.73 mW
================================================  ==========  ==========

Every bad change list under ``tests/cases/eco_*.txt`` stopped with its own error on
r23's database (``make metal-eco-check-fails``), and the comparison stopped a copy of the
trial's DEF with one ``axi_clk`` wire moved by a track (``make metal-eco-compare-fails``).
``make fill`` was not run on the changed layout.

5 Skew of core_clk and axi_clk
==============================

Gating raised the skew of ``core_clk`` and ``axi_clk`` together from 0.380 to 0.531 ns
at the slow corner (run r17, equal in r20). In r20 the earliest registers (1.810 to
1.87 ns, 155 registers) are gated groups on the far feed buffers of stripe 3's tap, 390
to 890 um from it, among them copies of lane 3's time stamper gates and levels 4, 7 and
8 of the resamplers of lanes 2 and 3. The latest (2.22 to 2.34 ns, 82 registers) are
ungated registers of the stripe-wide register trees of taps 0 and 1 (lane 0's read
window and loop, lane 1's resampler and loop), at the end of 6 to 7 levels of
``sg13g2_buf_4``. Two causes add up:

* Each stripe's ungated registers hang on one tree that spreads by 0.32 to 0.38 ns by
  itself (taps 0 to 2), while the gated groups spread by 0.019 ns (median).
* The groups are padded to the latest mean on the tree's placement estimate, to within
  0.065 ns, and routing then moves each group's mean by -0.148 to +0.173 ns: the tap
  and feed nets are estimated at the stock wire resistance while the router lays them
  on Metal3 or Metal5, the deep ``sg13g2_buf_4`` trees read slower once routed, and
  the electrical ECO left 566 um of single-width Metal4 on ``core_clk_spine`` between
  taps 2 and 1 in r20, which made taps 0 and 1 later by 0.07 to 0.08 ns (0.478 ns of
  skew after the detailed route, 0.531 after the ECO).

A trial on r20's placed database, outside the flow, split each register tree below its
root into local groups of their own balance, each with a ``sg13g2_buf_8`` at its
centre, and put the pads that every group under one buffer needs once ahead of that
buffer (361 pads down to 297). After the detailed route it read 0.364 ns of skew at the
slow corner against r20's 0.478 at the same stage, with the worst group spreading by
0.091 ns, ``axi_clk`` +0.009 ns from ``core_clk``'s mean, and hold at the fast corner
+0.033 ns. It has not been taken through the ECO and sign-off. The spare trees of the
base layers spread the same way and take the same split. Design review finding F5
stays open until a run of the flow shows it.

6 Not run
=========

The clock report on the tree's placement estimate cannot judge these changes, since it
takes the spine as ordinary wire: it read r20's clock-tree database as 0.616 ns.
