.. ============================================================================
.. r15_power_estimate.rst  Power estimate on release 1.0's databases
.. ============================================================================

==============================================
Run r15: Power Estimate Against the Sign-off
==============================================

1 What was run
==============

``make power-estimate`` estimates the workload power of a placed database before
routing, so that a change to the clock gating can be judged at the clock-tree stage.
It writes the database's netlist, runs the locked testbench's ``+test=workload
+seed=1 +period_ns=8.695`` on it in Verilator, records the activity of every cell pin
in a SAIF file, and reads that into OpenSTA at the typical corner (1.20 V, 25 C) with
``func.sdc``, propagated clocks and parasitics estimated from placement. Activity taken
from the RTL alone would leave the gated clock nets without figures, and the timer would
clock every flop behind a gate at the full rate (Platte-SAE Design Review, finding P4).

It was run on release 1.0's clock-tree database (``cts.odb``) and on its final
database (``6_final.odb``), each on 4 threads:

.. code-block:: text

   make power-estimate ESTIMATE_DB=.../flow/cts.odb NUM_CORES=4
   make power-estimate ESTIMATE_DB=.../flow/final/6_final.odb NUM_CORES=4 \
       ESTIMATE_WORK=build/flow/power_estimate_final ESTIMATE_REPORT=build/flow/reports/power_estimate_final.txt

The final database was also estimated once more on the same activity with sign-off's
typical-corner SPEF (``ESTIMATE_SPEF``), to separate the parasitics from the rest.

2 Results
=========

Both workload runs printed ``BENCH PASS``, with ``FIGURE core_cycles_per_set 2.8750``
and ``FIGURE steer_cycles 5`` as on the RTL. Every signal pin of a cell was annotated:
213,038 pins on ``cts.odb`` and 217,767 on ``6_final.odb`` (the count that sign-off
reports), each with its 9,621 clock pins. The following table sets the estimates beside
sign-off's power check (mW).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 12

   * - Group
     - cts.odb, placement
     - 6_final.odb, placement
     - 6_final.odb, sign-off SPEF
     - Sign-off
   * - Sequential
     - 33.54
     - 33.29
     - 33.12
     - 33.21
   * - Combinational
     - 10.63
     - 11.26
     - 10.95
     - 10.95
   * - Clock
     - 21.17
     - 21.23
     - 21.05
     - 21.05
   * - Macro
     - 7.84
     - 7.84
     - 7.84
     - 7.85
   * - Internal
     - 54.47
     - 54.72
     - 54.71
     - 54.80
   * - Switching
     - 18.69
     - 18.87
     - 18.23
     - 18.24
   * - Leakage
     - 0.015
     - 0.016
     - 0.016
     - 0.016
   * - **Total**
     - **73.17**
     - **73.61**
     - **72.95**
     - **73.05**

On ``cts.odb`` the clock tree's buffers and inverters take 21.12 mW, the eight clock
gates 0.05 mW and the 6,571 flops 33.54 mW.

3 The difference from sign-off
==============================

The final database's estimate lies 0.55 mW (0.8%) above sign-off's 73.05 mW. Two
causes account for it:

- **Parasitics, +0.66 mW.** The placement estimate gives 18.87 mW of switching power
  against 18.23 mW with the extracted SPEF. With that SPEF the clock and combinational
  groups equal sign-off's to 0.001 mW, so the corner, the activity and the clock rates
  agree.
- **SRAM read data, -0.10 mW.** The timer derives a register output's activity from its
  function, which the SRAM's model lacks, so the 256 ``B_DOUT`` pins and their loads
  take none. Sign-off gives those nets 0.010 mW of switching and the 256 read flops
  1.233 mW, against 1.141 mW here.

Where the constraints define a clock, the timer takes the clock's toggle rate for the
pins of its tree (6,301 pins) in place of the annotation. The workload's clocks run
within 0.03% of the constraints' periods, so this moves nothing. The pins behind the
eight clock gates keep the workload's figures.

The clock-tree database reads 0.44 mW below the final one. The repair on the global
route and the ECO add about 2,300 buffers, 46 delay cells and 43 antenna diodes (4,729
more pins), and the combinational group rises by 0.63 mW.

4 Run time
==========

The estimate took 895 s on ``cts.odb`` and 1,142 s on ``6_final.odb``, with another
flow sharing the machine during the second. The parts:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14

   * - Step
     - cts.odb (s)
     - 6_final.odb (s)
   * - Verilator: conversion and C++ build
     - 667
     - 890
   * - Workload run with the trace
     - 191
     - 205
   * - Timer session
     - 34
     - 42

``make power-estimate-fails`` takes the first run's activity with the block's instance
renamed from ``dut`` to ``u_dut`` (``tests/cases/power_scope.sed``). The estimate then
stopped at 0% annotated:

.. code-block:: text

   [ERROR FLW-0215] 0.00% of the pins and 0.00% of the clock pins are annotated, at least 95% are needed, for example u_axi_slave._532__10/L_LO

5 Open points
=============

The activity comes from a run without cell delays, so glitch power is left out, as it
is at sign-off. The SRAM read data's share (about 0.1 mW) is missing from every
estimate. The build is most of the run time and is repeated for every database.
