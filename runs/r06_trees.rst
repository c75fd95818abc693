.. ============================================================================
.. r06_trees.rst  Clock trees, repair in both modes, global route
.. ============================================================================

============================================
Run r06: Clock Trees and Global Route
============================================

1 Run
=====

Run r06 takes the placed database of r05 through the new clock-tree stage and global
route, on eight threads. The first tree tried (the tree builder alone from each port,
on the r04b netlist) put ``core_clk`` at 2.92 to 3.68 ns of insertion at the slow corner,
with its eight ``B_CLK`` pins the latest, ``axi_clk`` 1.76 ns ahead of ``core_clk``'s
mean and 0.49 ns of slew at register clock pins. That tree misses the 2.7 ns and 0.6 ns
limits of the specification and the 0.1 ns match of design review R8.

The stage now builds the plan's structure. Each clock runs from its south pin along a
Metal5 trunk to a spine driver east of the macro column, then up a TopMetal1 spine that
is one net, so the four stripe taps of ``core_clk`` see 0.383 to 0.384 ns. Below each tap
the tree builder makes one root for the stripe's registers and one for each clock gate,
and a channel buffer drives both ``B_CLK`` pins of the stripe. The macros are therefore
clocked about 1.0 ns before the registers, which the plan allows for the read path, and
which also cut the hold buffers of the read ports. The groups are padded to the latest
group's mean, and the clock network is then held so that repair leaves it alone.

2 Tool output
=============

The balancing rounds of ``logs/cts.log`` give the group means at the slow corner:

.. code-block:: text

   [INFO FLW-0131] spines at x 886.16 and 894.16 um, between straps at 877.66 and 902.66 um
   [INFO FLW-0132] core round 0: group means 1.655 1.458 1.626 1.810 1.757 1.677 1.750 1.690 1.651 1.359 1.803 1.618 0.937 ns
   [INFO FLW-0132] core round 1: group means 1.806 1.862 1.763 1.804 1.757 1.812 1.750 1.825 1.801 1.756 1.797 1.752 1.867 ns

Global route left no overflow on any layer, before and after its timing repair:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          221566        105950           47.82%             0 /  0 /  0
   Metal3          439476        160336           36.48%             0 /  0 /  0
   Metal4          555554        122464           22.04%             0 /  0 /  0
   Metal5          897320         48326            5.39%             0 /  0 /  0
   TopMetal1         128481           543            0.42%             0 /  0 /  0
   antenna repair: 7 diodes, 0 nets still over the ratio, took 93 s

3 Figures
=========

The figures below are from ``reports/cts.txt`` and ``reports/global_route.txt``, with
placement estimates for the trunks and spines on their own layers at the tree stage
and global-route parasitics after it. Insertion is the latest arrival at register clock
pins from the port, without the OCV derate.

=====================================================  ==================  ==================
Figure                                                 slow                fast
=====================================================  ==================  ==================
``core_clk`` insertion, min / mean / max (ns)          1.59 / 1.77 / 2.02  0.71 / 0.79 / 0.98
``axi_clk`` insertion, mean (ns)                       1.86                0.82
Skew over ``core_clk`` and ``axi_clk`` together (ns)   0.424               0.271
``axi_clk`` mean less ``core_clk`` mean (ns)           +0.089              +0.036
Output register arrivals, spread (ns)                  0.117               0.069
Lane capture skew, worst lane (ns)                     0.079               0.093
Lane insertion, worst lane (ns)                        1.35                0.67
``B_CLK`` slew (ns)                                    0.058               0.027
Register clock-pin slew, worst (ns)                    0.330               0.286
Setup after the tree, ``core_clk`` / ``axi_clk`` (ns)  +0.838 / +0.135     +4.05 / +1.50
Hold after the tree, worst clock (ns)                  +0.254              +0.052
Setup after global route, ``core_clk`` / ``axi_clk``   +0.048 / +0.498
Hold after global route, worst clock (ns)              +0.296              +0.051
=====================================================  ==================  ==================

The tree stage added 1,424 clock buffers and 187 hold buffers (73 more came in at
placement), for 63,321 cells and 55.5% utilization. Global route repaired its 0.167 ns
of hold at the fast corner and kept setup positive.

4 Open after this run
=====================

* One read-data flop's clock pin (``u_lane2/u_ring_rd/odd_word[0]``) has 0.330 ns of
  slew at the slow corner, against sign-off's 150 ps at the typical corner; the next
  worst register pins are lane write flops at 0.18 ns.
* In ``shift`` the setup of ``core_rst_n`` to the register file's flops misses by
  0.18 ns after repair. With ``test_mode`` the reset synchronizers are bypassed, so the
  pin drives about 6,000 reset pins through repair buffers of drive 1 and 2, and the
  bound of 11.0 ns is counted from ``axi_clk``'s mean arrival (2.15 ns), which
  ``-ignore_clock_latency`` does not remove.
* Nothing here forces the trunks onto Metal5 and the spines onto TopMetal1 in routing,
  so the tap match above holds only if the router keeps them there. The routed run
  shows whether it did.
* Trunk and tap buffers carry the names of the nets that they drive, which Verilog does
  not allow. The finish stage renames such instances before any netlist is written.
