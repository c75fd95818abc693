.. ============================================================================
.. r03_lane_regions.rst  Lane capture and write regions, through placement
.. ============================================================================

=====================================================
Run r03: Lane Regions in the Lane Strip, to Placement
=====================================================

1 Run
=====

Run r03 took the block through synthesis, floorplan, power grid, global
placement with the new lane regions, scan stitching and tie sharing, and
placement repair. Synthesis ran on the RTL of r02b, with ``FARROW_ORDER`` 2
and ``sae_dpll.sv`` 768b8314, and gave the same 55,769 instances. Every other input is the same as in r02b
except the global placement script, the floorplan check and two new settings,
``LANE_CAPTURE_DEPTH`` at 40 um and ``LANE_REGION_MARGIN`` at 20 um.

2 Regions
=========

After global placement, each lane gets two exclusive regions in the lane
strip. Their height spans the lane's 18 west pins with 20 um of margin above
and below, which gives 211.7 um. The capture region runs from the core's west
edge to 39.84 um, the last site edge within 40 um, and holds every cell of
``u_laneN/u_rx``. The write region runs from there to one site short of the
macro halo, 139.68 um from the west edge, and holds the cells of
``u_laneN/u_ring_wr``.

The cells of ``u_laneN/u_ring_wr`` that drive a macro pin join no region. They
are the falling-edge flops that launch the write data, address and enables.
The macro's write pins lie along its channel edge from about 160 um to 835
um from the core's west edge, so these flops stay in the channel next to
their pins.
Tie cells, buffers and delay cells join no region either.

Global placement with these regions stopped at its first step with
``GPL-0304``, after it had lowered each region's target density to zero
(``GPL-0302``). The regions
are therefore made after global placement. Each member is moved to the
nearest point of its region, and the legalization that follows places it
inside. The global placement stage reports the membership of every lane,
as in the lines below.

.. code-block:: text

   [INFO FLW-0053] lane 0 regions, 1984.5 to 2196.2 um: 61 capture cells, 121 write cells, 43 write port drivers left free
   [INFO FLW-0053] lane 3 regions, 192.8 to 404.5 um: 61 capture cells, 121 write cells, 43 write port drivers left free

The capture region of a lane is 8,433 um2 and holds 3,625 um2 of cells, so it
is 43% full. The write region is 21,151 um2 and holds less than 6,280 um2, so it is less
than 30% full.

3 Result
========

The following table compares the capture flops of r02b and r03. The distance
is that of each flop's east edge from the core's west edge, over the 54 flops
of each lane. In r02b five capture flops of lane 3 lay outside the lane's
stripe.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r02b
     - r03
   * - Capture flop distance, lane 0 (um)
     - 197.3 to 871.2
     - 23.0 to 39.8
   * - Capture flop distance, lane 1 (um)
     - 199.2 to 850.1
     - 23.0 to 39.8
   * - Capture flop distance, lane 2 (um)
     - 207.4 to 868.8
     - 23.0 to 39.8
   * - Capture flop distance, lane 3 (um)
     - 198.2 to 879.4
     - 23.0 to 39.8
   * - Capture flops outside their stripe
     - 5
     - 0
   * - Placed cells
     - 58,398
     - 58,360
   * - Placed cells without buffers or ties
     - 52,657
     - 52,657
   * - Tie cells after sharing
     - 1,666
     - 1,617
   * - Cell area (um2)
     - 870,801
     - 870,489
   * - Utilization, placed
     - 54.5%
     - 54.5%
   * - Setup slack core_clk (ns)
     - 0.001
     - 0.001
   * - Setup slack axi_clk (ns)
     - 0.206
     - 0.206
   * - Setup slack lane_clk0 to lane_clk3 (ns)
     - 2.259 to 2.458
     - 2.750 to 2.813
   * - Hold slack core_clk (ns)
     - 0.051
     - 0.051
   * - Hold slack axi_clk (ns)
     - 0.175
     - 0.175
   * - Hold slack lane_clk0 to lane_clk3 (ns)
     - 0.168 to 0.169
     - 0.168 to 0.176

The lane setup slack rose by about 0.4 ns, as the input wires now end within
40 um of the pins. The core and AXI figures did not change, and the five
worst ``core_clk`` paths are those of r02b.

The floorplan check now also requires every capture flop within 40 um of the
core's west edge and in its lane's stripe. It passes on r03 and fails with
``FLW-0092`` on a copy in which one capture flop of lane 2 is moved to the
east side of the core.

4 Known limits
==============

The write cells sit in the corner of their region nearest the channel, since
each was moved only as far as the region's edge and legalization does not
spread them. Repair buffers join no region, so a buffer on a lane input net
is legalized outside the regions. The lane clock trees are not built yet, so
the capture skew and the port-to-flop spread are not measured. Slack is taken
with ideal clocks and placement parasitics only, as in r02.
