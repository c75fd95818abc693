.. ============================================================================
.. r01_first_synthesis.rst  First synthesis and placement at order 3
.. ============================================================================

===============================================
Run r01: First Synthesis and Placement, Order 3
===============================================

1 Run
=====

The first synthesis built the block at the planned cubic Farrow order
(``FARROW_ORDER`` 3) and placed it with the flow's own floorplan, power grid,
global placement and repair stages. Run r01a placed the RTL before a change in
``sae_dpll.sv``. Its worst ``core_clk`` setup slack was -1.12 ns, and its
reports were overwritten by the next run, so no other figure of it is kept.
Run r01b repeated the flow after that change.

2 Tool output
=============

Synthesis and floorplan of r01b (``synth_stat.txt`` and ``floorplan.log``):

.. code-block:: text

       73747 2.18E+06 cells
        9974 1.19E+05   sae_farrow$platte_sae.u_lane0.u_farrow
        2497 2.68E+04   sae_dpll$platte_sae.u_lane0.u_dpll
   [INFO RSZ-0042] Inserted 1816 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 5427 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 4059 buffers.
   [INFO FLW-0040] cells 990867 um2, macros 1205201 um2, core 1677.6 x 2513.7 um, utilization 52.1%

Repair and the placement report of r01b (``place.log`` and ``place.txt``):

.. code-block:: text

   [INFO RSZ-0038] Inserted 4626 buffers in 1316 nets.
          0* | ... |   -1.840 | ... | u_lane1/u_dpll/phase\[38\]$_DFF_PN0_/D
       final | ... |   -0.002 | ... | u_lane1/u_dpll/phase\[38\]$_DFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   cells               81587
   cells, no buffers   76863
   utilization         55.6%
   setup slack, slow   core_clk    -0.002 ns

3 Diagnosis
===========

The placed design held 81,587 cells, 2.5 times the specification's estimate
of 32,000. The four Farrow resamplers made up 39,896 of the 73,747 synthesized
instances (9,974 each), far more than any other unit. Ties and buffers added
most of the rest. The floorplan stage gives every tied pin its own tie cell
(``repair_tie_fanout -separation 0``), which turned 51 synthesized ties into
7,243. Of these, 5,427 ``sg13g2_tiehi`` cells held the ``RESET_B`` pins of
flops without a reset high, and most of the 1,816 ``sg13g2_tielo`` cells held
the SRAM macros' BIST and unused pins. Counted on the r01b database, 7,234
ties remained after scan stitching, 8.9% of the placed cells.

In r01b the worst setup path ended on the lane 1 phase accumulator
(``phase[38]``), which must stay a single-cycle add. Repair brought it from
-1.840 ns to -0.002 ns, and one endpoint stayed short.

4 Fix
=====

``FARROW_ORDER`` was set to 2, the quadratic resampler that the specification
accepts after trial synthesis at the same throughput. Order 2 is the setting
nearest the estimate, and both ``flow/config.mk`` and the RTL default now carry
it. The tie cells are now shared after global placement by
``flow/scripts/share_ties.tcl``, which lets one tie drive up to 8 nearby loads
of one module. Run r02 covers both.

5 Figures
=========

The following table compares r01b with the order 2 run r02b.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01b (order 3)
     - r02b (order 2)
   * - Synthesized instances, with macros
     - 73,747
     - 55,769
   * - Placed cells
     - 81,587
     - 58,398
   * - Tie cells, placed
     - 7,234
     - 1,666
   * - Cell area (um2)
     - 1,137,478
     - 870,801
   * - Core (um)
     - 1,677.60 x 2,513.70
     - 1,594.08 x 2,388.96
   * - Placed utilization
     - 55.6%
     - 54.5%
   * - WNS core_clk (ns)
     - -0.002
     - 0.001

6 Not checked
=============

Only the worst slack of r01a is recorded, because its reports were not kept.
The tie count of r01b was taken later from its placed database, since the
placement report of that run did not count ties. Order 4 was not synthesized,
because it can only be larger than order 3. No run reached the clock tree.
