.. ============================================================================
.. r02_order2.rst  Order 2 with shared tie cells, through placement
.. ============================================================================

===================================================
Run r02: Order 2 and Shared Tie Cells, to Placement
===================================================

1 Run
=====

Both runs built the block with ``FARROW_ORDER`` 2 and took it through
synthesis, floorplan, power grid, global placement with scan stitching and tie
sharing, and placement repair. Run r02a used ``sae_dpll.sv`` 0d25e840, the
version of r01b. Run r02b followed a further timing change in that file
(768b8314) and was the same in every other input. Both used ``sae_timestamp.sv``
6bb33bcc. Run r02b is the current state, and every figure below is from r02b
unless the table says otherwise.

2 Tool output
=============

Synthesis, floorplan and tie sharing (``floorplan.log`` and
``global_place.log``):

.. code-block:: text

   [INFO FLW-0039] synthesized netlist: 55769 cells with 8 macros, 3053 buffers and 51 ties
   [INFO RSZ-0042] Inserted 1816 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 4375 tie sg13g2_tiehi instances.
   [INFO FLW-0040] cells 777779 um2, macros 1205201 um2, core 1594.1 x 2389.0 um, utilization 52.1%
   [INFO FLW-0032] sg13g2_tiehi: 4375 ties before sharing, 1400 after, loads at most 32.6 um from their tie
   [INFO FLW-0032] sg13g2_tielo: 1807 ties before sharing, 266 after, loads at most 19.4 um from their tie

Placement repair and report (``place.log`` and ``place.txt``):

.. code-block:: text

   [INFO RSZ-0038] Inserted 3999 buffers in 1023 nets.
   [INFO RSZ-0032] Inserted 71 hold buffers.
   cells                     58398
   cells, no buffers         54323
   ties                      1666
   cells, no buffers or ties 52657
   setup slack, slow         core_clk     0.001 ns
   setup tns, slow           0.000 ns on 0 endpoints

Floorplan check and early sign-off on the placed database:

.. code-block:: text

   [INFO FLW-0061] utilization at the floorplan, before scan: 52.1%
   [INFO FLW-0063] placed utilization: 53.7%
   [INFO FLW-0091] floorplan checks passed
   PASS  constrained  19 of 19 items passed, 75 s
   PASS  exceptions   3 of 3 items passed, 75 s
   PASS  sdc          25 of 25 items passed, 76 s
   SIGNOFF PARTIAL platte_sae (not signed off): 4 passed; not applicable: placement; ...

3 Diagnosis
===========

Order 2 halves each Farrow resampler from 9,974 to 4,982 synthesized
instances. The placed design holds 58,398 cells, which is still 1.8 times the
specification's estimate of 32,000. Order 2 is the smallest order that the
specification accepts, so the parameter cannot bring the size nearer the
estimate. The figure stays within the specification's ceiling of 64,000
cells.

Tie sharing cut the ties from 6,182 to 1,666. The floorplan stage inserts
1,816 ``sg13g2_tielo`` cells, and scan stitching removes the 9 on
``scan_out``. Every shared tie drives at most 8 loads, the library's
``default_max_fanout``, and after legalization and repair no load is more than
33.5 um from its tie. Two ``sg13g2_tielo`` cells keep their own nets because
those nets drive output ports.

The worst ``core_clk`` setup slack is 0.001 ns with ideal clocks, so the
clock tree has no margin to spend. The five worst paths are listed below, with
slack and arrival in ns at the slow corner. Three of them lie in the phase
error logic of ``sae_timestamp``, and two end on the lane 3 phase accumulator.

.. list-table::
   :header-rows: 1
   :widths: 8 8 42 42

   * - Slack
     - Arrival
     - Start
     - End
   * - 0.001
     - 8.069
     - ``u_lane1/u_timestamp/clamp_input[38]``
     - ``u_lane1/u_timestamp/phase_error[32]``
   * - 0.001
     - 8.076
     - ``u_lane2/u_timestamp/clamp_input[38]``
     - ``u_lane2/u_timestamp/phase_error[28]``
   * - 0.007
     - 8.068
     - ``u_lane3/u_timestamp/sync_phase[0]``
     - ``u_lane3/u_timestamp/clamp_input[39]``
   * - 0.007
     - 8.063
     - ``u_lane3/u_dpll/correction_pending``
     - ``u_lane3/u_dpll/phase[38]``
   * - 0.012
     - 8.073
     - ``u_lane3/u_dpll/correction_pending``
     - ``u_lane3/u_dpll/phase[34]``

The worst ``axi_clk`` path runs from ``axi_rst_n`` to ``s_axi_awready``
through one ``sg13g2_inv_1`` that drives 0.29 pF, with a slew of 1.99 ns at
the port and 0.206 ns of slack. The recovery path of the core reset passes
nine ``sg13g2_buf_1`` fanout buffers and arrives at 6.41 ns, with 1.69 ns of
slack.

Global placement put no cell in the lane strip, the 150 um between the core's
west edge and the macro column. The capture flops of every lane
(``u_laneN/u_rx``) sit 180 to 863 um from the core's west edge, in the macro
channels and the core region, instead of within 40 um of the lane pins as
section 8.2 of the Platte-SAE Design Plan requires. Their input wires are long (0.19 pF on ``lane_marker0``), but
the lane setup slack is still 2.259 ns or more.

4 Work that follows
===================

The lane capture flops need a placement region or fixed positions in the lane
strip before the clock tree, so that the lane skew and data spread budgets
can be met. The reset and AXI ready outputs need stronger drivers from repair.
The specification's estimate of 32,000 cells goes back to the plan, since no
accepted order reaches it.

5 Figures
=========

The following table gives the figures of both runs. Slack is in ns.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - r02a
     - r02b
   * - Synthesized instances, with 8 macros
     - 54,456
     - 55,769
   * - Synthesized instances without buffers
     - 51,511
     - 52,716
   * - Tie cells before and after sharing
     - 6,182 and 1,689
     - 6,182 and 1,666
   * - Placed cells
     - 57,156
     - 58,398
   * - Placed cells without buffers
     - 53,141
     - 54,323
   * - Placed cells without buffers or ties
     - 51,452
     - 52,657
   * - Cell area (um2)
     - 859,714
     - 870,801
   * - Die (um)
     - 1,630.09 x 2,425.14
     - 1,634.45 x 2,431.68
   * - Core (um)
     - 1,589.76 x 2,381.40
     - 1,594.08 x 2,388.96
   * - Core area (um2)
     - 3,785,854
     - 3,808,193
   * - Utilization at the floorplan, before scan
     - 52.1%
     - 52.1%
   * - Utilization, placed
     - 54.5%
     - 54.5%
   * - Setup slack core_clk
     - 0.003
     - 0.001
   * - Setup slack axi_clk
     - 0.273
     - 0.206
   * - Setup slack lane_clk0 to lane_clk3
     - 2.305 to 2.454
     - 2.259 to 2.458
   * - Hold slack core_clk
     - 0.059
     - 0.051
   * - Hold slack axi_clk
     - 0.176
     - 0.175
   * - Hold slack lane_clk0 to lane_clk3
     - 0.168 to 0.170
     - 0.168 to 0.169
   * - Setup TNS
     - 0.000
     - 0.000

6 Not checked
=============

Slack is taken with ideal clocks and placement parasitics only. No clock tree,
routing, extraction or full sign-off run has been made, so insertion, skew,
the lane budgets and slew limits are not measured. The tie sharing leaves the
logic unchanged, but the equivalence of the placed netlist with the RTL has
not been run. The early sign-off run judges only the constraints, and its
placement check does not apply to this kit.
