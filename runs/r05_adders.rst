.. ============================================================================
.. r05_adders.rst  Wide sums in their own adders, placed
.. ============================================================================

==========================================
Run r05: Wide Sums in Their Own Adders
==========================================

1 Run
=====

Run r04b met ``core_clk`` at placement with +0.008 ns, but only because timing repair
stops at zero slack. Before repair 269 ``core_clk`` endpoints failed, the worst by
3.36 ns. Area mapping had rebuilt every wide add of the large modules as a ripple chain,
and the worst paths were the ones that the review of the trial netlist named (finding
R13 of the Platte-SAE Design Review):

====================================================================  ==========  =======
Path before repair, r04b RTL                                          Slack (ns)  Cells
====================================================================  ==========  =======
``u_regs/request_address[0]`` to ``u_regs/response_data[31]``         -3.34       decode
``u_timestamp/clamp_input[37]`` to ``u_timestamp/phase_error[37]``    -0.80       47
``u_dpll/correction_pending`` to ``u_dpll/phase[38]``                 -0.42       48
tap window load in ``u_ring_rd``                                      -0.37
====================================================================  ==========  =======

The RTL now keeps each wide sum in an adder module of its own (``sae_add``), the
accumulator uses a carry-select adder whose segments and lookahead carries are modules
too, the three candidate phase errors of edge 1 are formed side by side and selected by
the range of y, the integrator's limit flags are registered, and the register file
decodes each lane apart. The loop's edges are unchanged, so the function, the model and
the steering latency of 5 cycles stay as they were.

2 Tool output
=============

The placed report of the main build (``make place``, eight threads) gives:

.. code-block:: text

   cells                     61725
   cell area                 909635 um2
   die                       1650.12 x 2455.19 um
   utilization               54.5%
   setup slack, slow         core_clk     0.819 ns
   setup slack, slow         axi_clk      0.141 ns
   hold slack, fast          core_clk     0.056 ns
   worst core_clk paths, slow (slack, arrival, start, end)
       0.819   7.258  u_lane0/u_ring/u_odd/u_macro/B_DOUT[0]  u_lane0/u_ring_rd/odd_word[0]$_DFF_P_/D
       0.841   7.228  u_lane3/u_farrow/beam_select$_DFF_P_/Q  u_lane3/u_farrow/horner[0][17]$_DFF_P_/D

No ``core_clk`` endpoint is below +0.6 ns before repair. The worst path is now the
SRAM read into its capture flop, which the clock tree will clock early at the macro.
The same netlist placed on three threads gave the same figures. A build of nearly the
same RTL, with only the tap window's source select written differently, gave +0.450 ns
on a path from ``u_lane3/issue_copy`` to ``u_dpll/phase[30]``, so that path moves by
about 0.4 ns with placement.

3 Figures
=========

The figures of r04b and r05 are compared below, setup at the slow corner and hold at the
fast corner, with ideal clocks.

========================  ===============  ===============
Figure                    r04b             r05
========================  ===============  ===============
Synthesized cells         55,769           58,416
Placed cells              58,555           61,725
Cell area (um2)           872,282          909,635
Die (um)                  1,634 x 2,431    1,650 x 2,455
Die area (um2)            3,973,578        4,051,373
Utilization, floorplan    52.1%            52.1%
Utilization, placed       54.6%            54.5%
core_clk setup            +0.008 ns        +0.819 ns
axi_clk setup             +0.142 ns        +0.141 ns
lane_clk setup            +2.41 ns         +2.37 ns
Worst hold                +0.053 ns        +0.056 ns
========================  ===============  ===============

The die grows with the cell area, because the floorplan holds 52% on the netlist before
scan. It stays within the locked goal of 4,070,000 um2, with 0.5% to spare. The placed
cells are 1.93 times the specification's estimate of 32,000.
