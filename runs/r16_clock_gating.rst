.. ============================================================================
.. r16_clock_gating.rst  Clock gating by function, runs r16 to r18
.. ============================================================================

==========================================
Runs r16 to r18: Clock Gating by Function
==========================================

1 Cause
=======

Release 1.0 (run r15) drew 73.05 mW on the sustained workload at the typical corner.
The sign-off instance table (``excerpts/r15_power_breakdown.txt``) put 33.2 mW in the
6,571 scan flops, 31.5 mW of it internal and mostly at their clock pins, and 21.0 mW in
the clock-tree buffers. The register groups of the release RTL
(``excerpts/r15_register_groups.txt``) showed that 18 groups with 2,345 flops load on
fewer than 10% of the edges, among them the register file, the time stampers' held
values and the loop filter's integrator, and that every resampler level takes new data
on 16 of 23 edges. So about three quarters of the power was clock power spent on
registers that did not load.

2 Change
========

Each register group with a common load enable now runs on a clock of its own behind
an ``sae_clock_gate`` (commit dec26b2, the plan's section 9.4). That gives 88 gates,
copied per stripe to 109 cells. Where the gate's enable is the group's exact load
condition, the load multiplexers are gone. Each resampler level's gate follows the set
strobe through the pipeline, two edges a set. The lane datapath gate folds into those
enables. The gates' test enable is ``scan_en``.

The flow hangs each stripe's gates on feed buffers of eight gates each, since a tap
may not drive them directly under the fanout limit of 8. The tree builder takes
``sg13g2_buf_2`` and ``sg13g2_buf_4`` in place of ``sg13g2_buf_4`` and ``sg13g2_buf_8``
(commit 0d18e58). The outline is release 1.0's, held by ``DIE_AREA`` and ``CORE_AREA``
(commit 8bf0d99).

3 Run r16
=========

Run r16 took the gated RTL from synthesis to GDS (``make gds``, 8 threads). Synthesis
gave 55,241 cells against release 1.0's 58,520, since the load multiplexers went. At the
tree stage every group of ``core_clk`` lay between 2.03 and 2.18 ns of mean arrival at
the slow corner on the flow's estimate. The tree has 2,081 buffers (1,438 in r15) and
187 hold buffers in ``func`` mode (215). Global routing ended with no overflow and
+0.033 ns of setup on its estimate (+0.182 in r15). The detailed route had 0 violations.

The whole sign-off command ran on the result (``signoff run``, own ``--out``,
``-j 8``). Its verdicts are in ``excerpts/r16_signoff.txt``:

.. code-block:: text

   PASS  power        8 of 8 items passed, 761 s
   FAIL  slack        37 of 39 items passed, 326 s
           fail hold/func/fast_1p32V_m40C: -0.001473 ns (at least 0), u_lane2/u_rx/beam0_hold[13]$_DFF_N_/Q to u_lane2/u_ring_wr/write_data[13]$_DFF_N_/D; 1 of 13568 endpoints miss, by 0.001473 ns in all
   SIGNOFF FAIL platte_sae (not signed off): 28 passed; failed: slack, rebuilt, record; not applicable: frozen, levels, faults

The power is 51.12 mW, 30% below release 1.0's. ``rebuilt`` failed because the
committed views were still release 1.0's, and ``record`` because the figures moved.
Two timing figures missed their targets:

- hold at the fast corner, -0.0015 ns on one lane 2 path of the lane domain, which the
  gating did not touch;
- setup in ``shift`` mode, +0.139 ns against the 0.2 ns target, on ``core_rst_n``
  through the reset synchronizer's test bypass to a register file flop. The reset
  tree that ``repair_design`` built took 4.4 ns through five levels of
  ``sg13g2_buf_1`` (+0.410 ns in r15).

Setup in ``func`` mode was +0.298 ns at the slow corner. The clock report on the
sign-off parasitics passed at both corners. ``core_clk`` insertion is 2.304 ns and the
skew of both clocks 0.461 ns at the slow corner (1.993 and 0.380 in r15), and
``axi_clk`` is +0.053 ns from ``core_clk``'s mean (+0.048 fast).

The clock-tree estimate (``make power-estimate`` on r16's ``cts.odb``, 4 threads,
1,094 s) came before the routing decision's record and stands beside the sign-off
figure here. Its workload run on the netlist passed, with 2.875 cycles per set and a
steering latency of 5, and it annotated all 204,205 pins, the 11,821 clock pins among
them, so the gated clock nets carry their simulated activity (design review, finding
P4). The figures are in mW.

================  ==========================  ============
Group             r16 tree stage, estimate    r16 sign-off
================  ==========================  ============
Sequential        18.73                       18.45
Combinational     8.95                        9.26
Clock             15.64                       15.56
Macro             7.84                        7.85
Total             51.16                       51.12
================  ==========================  ============

The estimate lies 0.04 mW above sign-off. Routing repair and the ECO add logic cells,
which raises the combinational figure, and the extracted parasitics of the clock nets
lie a little below the placement estimate, which lowers the clock and sequential ones.
On release 1.0 the same tool gave 73.17 mW at the tree stage against sign-off's 73.05
(``r15_power_estimate.rst``).

4 Power before and after
========================

The following table compares the sign-off instance tables of r15 and r16 by cell group
and by unit, from ``make power-breakdown`` (``excerpts/r15_power_breakdown.txt`` and
``excerpts/r16_power_breakdown.txt``), in mW.

=====================================  =======  =======
Group or unit                          r15      r16
=====================================  =======  =======
Scan flip-flops                        33.21    18.45
Clock-tree buffers and inverters       21.00    15.11
Clock gates                            0.05     0.45
SRAM macros                            7.85     7.85
Logic                                  10.95    9.26
Total                                  73.05    51.12
Farrow resamplers                      18.08    14.60
Ring read side                         7.61     5.82
Time stampers                          6.45     1.29
Register file                          4.66     0.26
DPLLs                                  3.04     1.95
=====================================  =======  =======

The resamplers stay the largest unit, since each level still loads on 16 of 23 edges.

The logic between the resampler's levels toggles only when a level loads. Every operand
of its products and sums (the taps, ``mu`` and each Horner value) is held in a register
of a gated level, so between issues the operands keep their values and the products do
not change. No separate operand hold was added. The logic of all units fell from
10.95 to 9.26 mW. The resamplers' cells other than flops fell from 6.75 to 5.88 mW and
the time stampers' from 0.57 to 0.24 mW.

The SRAM enables were read against the register groups of the workload
(``excerpts/r15_register_groups.txt``). The read address rows and both banks' read
enables load on 34.7% of the core edges, a set's issue edge or a reload's, and the tap
window's words load on the same share, so the data of every read is taken. The write
enable of a bank is the written word's own (``word_valid`` with the bank's parity). No
enable was wider than its data's use, so none was narrowed. When the phase advances by
one sample, one of a set's two words is a copy of one that the window already holds;
reading only the new bank then would need a change of the window's sources, which this
work did not make.

5 Run r17
=========

Run r17 reran the flow from the clock-tree stage with two fixes of r16's misses.

- ``cts_shift.tcl`` sizes the core reset tree's buffers up to ``sg13g2_buf_4`` before
  its repair (417 of them, commit bba989c).
- The ECO stage delays every hold endpoint under 0.02 ns at the fast corner, on the
  extraction at sign-off's minimum-RC scale, with an ``sg13g2_dlygate4sd1_1`` ahead of
  it where its setup slack leaves room. It found 39, the worst r16's lane 2 path at
  +0.0059 ns on this extraction.

Sign-off timing on the result (``signoff run --only slack,electrical,clocks``) passed,
with hold +0.037 ns at the fast corner and ``shift`` setup +1.050 ns. The placement had
moved with the reset tree, though, and ``func`` setup fell to +0.019 ns on ``axi_rst_n``
to ``s_axi_arready``. That path has 2.87 ns between its 7.0 ns input and output budgets,
and the ``sg13g2_nor4_2`` of the AXI ready gate took 0.733 ns to drive a 60 fF wire:

.. code-block:: text

   1   60.4860    0.8534    0.7344   10.8191 ^ u_axi_slave/_270_/Y (sg13g2_nor4_2)
   1   81.6920    0.1794    0.5339   11.3530 ^ wire12008/X (sg13g2_buf_4)
                                        0.0190   slack (MET)

The ECO stage now also takes every endpoint under 0.25 ns of setup at the slow corner,
on sign-off's maximum-RC scale, and splits the slowest stage of its worst path whose
driver reaches a load beyond 100 um, as it does for an electrical miss (commit dc3f782):

.. code-block:: text

   setup miss at s_axi_arready, 0.0191 ns: u_axi_slave/_270_/Y, 0.733 ns, is split
   setup miss at s_axi_awready, 0.2111 ns: u_axi_slave/_267_/Y, 0.609 ns, is split
   setup miss at s_axi_wready, 0.2133 ns: u_axi_slave/_267_/Y, 0.609 ns, is split
   setup miss at u_lane0/u_dpll/integrator_high$_DFFE_PN0P_/D, 0.2008 ns: u_lane0/u_dpll/fanout10079/X, 0.293 ns, is split
   setup miss at u_lane0/u_dpll/integral_raw[24]$_DFFE_PN0P_/D, 0.2152 ns: u_lane0/u_dpll/fanout10079/X, 0.293 ns, is split
   3 nets split
   39 hold misses delayed
   0 drivers miss a load that they reached before the ECO

The ECO's routing ended with 0 violations. Sign-off timing on the result gave the
following worst slacks (ns).

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.314        +1.927        +0.132        +0.037
shift    +1.050        +2.119        +0.132        +0.037
=======  ============  ============  ============  ============

The whole sign-off of this database is the release run of section 6.

6 Release run
=============

Run r18 is a whole ``make signoff`` from a clean checkout of commit 01e1582 with an
empty build folder, on 8 threads for the flow. Its final netlist equals r17's, and its
sign-off run gave SIGNOFF PASS with 30 checks passed, the ``rebuilt`` check among them
(5 of 5 committed views equal to those built), with every project check and view
check passing (``excerpts/r18_signoff.txt``). The figures above are therefore also
r18's. ``signoff run signoff/platte_sae.toml --release -j 8`` on r18's database then
gave SIGNOFF PASS with 31 checks passed, ``record`` among them (17 of 17 figures within
2% of ``signoff.csv``), in 1,043 s to the last check (``excerpts/r18_release.txt``).
This made commit 01e1582 release 1.1. The release run, like every run, noted that
density was not checked and that mutant 102 survives within the bars.

