.. ============================================================================
.. r11_eco_connectivity.rst  Whole flow with the ECO's connectivity check
.. ============================================================================

=====================================================
Run r11: Whole Flow with the ECO's Connectivity Check
=====================================================

1 Run
=====

Run r11 took the frozen RTL through the whole flow again on a new build machine (the
build folder of r09 and r10 was gone), at eight threads, with three changes (commit
903c816):

- ``ROUTE_SLEW_MARGIN`` and ``ROUTE_CAP_MARGIN``, the margins of ``repair_design`` on
  the global route, went from 20 and 25% to 40 and 40%. At 20 and 25, sign-off of r09
  read 0.678 ns against 0.5952 on two SRAM address pins and 302.6 fF against 300 on one
  flop, all on nets that the global-route estimate had within the margins.
- The detailed-route stage's slack table now reads the extraction back as SPEF. Until
  r11 it was timed without wire parasitics. The stage also lists the electrical misses
  and the drivers whose parasitics miss a load.
- The ECO stage (``route_eco``) changed in four ways:

  - With no miss, it passes the routed database on untouched.
  - After the incremental global route, it holds the trunk and spine guides again.
  - It routes the 11 clock nets that carry the trunk's non-default rule afresh.
  - A session of its own (``route_eco_check.tcl``) extracts the result and reads it
    back as SPEF. It passes the database on only when no driver misses a load that it
    reached on the routed database before the ECO.

The stages up to the end of the detailed route took about 35 minutes. The detailed
route alone took 1,363 s, with two antenna rounds (66 diodes, 0 violations).

2 Detailed route and ECO
========================

The detailed route's own extraction, at nominal capacitance, gave setup +0.860 ns on
``core_clk`` and hold +0.037 ns (fast, ``lane_clk2``); two pins were over their limits
(``excerpts/r11_detail_route.txt``). At 1.23 times the capacitance the ECO found three:

.. code-block:: text

   before: 3 pins over a slew or load limit at 1.23 times the extracted capacitance
     fanout9758/X                                       (0.31 pF against 0.30)
     u_lane1/u_ring_wr/_122_/Y                          (3.27 ns against 2.51)
     u_lane1/u_ring_wr/even_write_enable$_DFF_NN0_/D
   2 nets split, 15 nets routed again, 11 of them clock nets with a non-default rule
   detailed route: 0 violations, took 271 s
   0 drivers miss a load that they reached before the ECO
   after: 0 pins over a slew or load limit at 1.23 times the extracted capacitance

``_122_`` is an ``sg13g2_nor2_1`` of the lane 1 write logic near the west edge. Global
placement put the flop that it feeds 795 um east, beside the SRAM write pins, and the
global-route estimate of the net kept it within the 40% margin.

**The open net of r10.** A first ECO, without the fresh route of the clock nets, ran
on the same database outside the flow. Its router again left ``axi_clk_tap_pad10684``
open, the same net as in r10, while it reported 0 violations. Its DEF showed how:
the net's Metal3 segment from (899.04, 1367.94) to (906.24, 1367.94) was written back
as a single point. The net carries the trunk's non-default rule and lies beside the
changed net ``u_lane1/u_ring_wr/_009_``. The new check stopped this ECO with FLW-0136.
With the 11 such nets routed from nothing, as in the detailed-route stage, the check
found no new open (``excerpts/r11_route_eco.txt``).

**The 34 drivers of the baseline.** OpenROAD's extraction of the clean routed database
already leaves 34 drivers partly annotated. They are the trunk, tap, read, register and
lane buffers that ``clock_trunk.tcl`` builds, and each drives a net of its own name.
The SPEF reader takes the net's internal nodes ``lane_clk0_capture:18`` for pins of the
instance of that name (warning STA-1652), so those nodes are lost. Sign-off's own
extraction reads these nets whole. The r10 record's trial ("35 partly connected
drivers" after a plain reroute) counted these 34 as well, so it showed one new open at
most, not 35. That is why the ECO check judges only drivers that are not in the
baseline.

3 Sign-off
==========

The pending list was emptied (commit 8131a53), and ``make signoff`` (``-j 12``) gave:

.. code-block:: text

   SIGNOFF PASS platte_sae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first ``make signoff``, at commit 903c816, still had r10's five pending rows. It was
stopped after its first checks, because ``parasitics`` failed on "nothing fails under the
pending row platte_sae:parasitics:*: remove the row".

Figures (``runs/signoff.csv``, ``build/signoff/platte_sae/report.json``):

- Setup +0.285 ns (``func``, slow) and +0.469 ns (``shift``).
- Hold +0.229 ns (slow) and +0.038 ns (fast).
- Electrical: every pin within its limit. The worst slew is 0.3731 ns of 0.5952, at
  ``A_DIN[11]`` of lane 0's even bank. The worst load is 266.6 fF of 300, at lane 1's
  ``marker_address[3]``.
- Routing: 0 router violations and no open. LVS passes, and DRC shows 0 markers over
  862 rules (density not checked).
- IR drop 0.038%, power 72.69 mW.
- Coverage 99.33% of lines and 98.97% of branches. Mutants: 30 of 30, and 19 of 20 in
  the control set (survivor 96 in ``sae_timestamp``).
- Utilization 55.94%, with 64,979 placed cells.

4 Project checks
================

Scan shift, the four-state simulation, the per-lane capture report and utilization
pass, and so does each bad case. ``make views`` built the views and read them back. The
port check found all 1,546 arcs within 20 ps, and rejected the shifted model. The
clock report fails at both corners on the match of the two clocks:

.. code-block:: text

   core_clk  registers    5922    1.595    1.796    1.973    0.378   PASS        PASS
   axi_clk   registers      93    1.950    1.956    1.962    0.012   PASS        PASS
   axi_clk mean arrival minus core_clk mean arrival, registers: +0.159 ns (within 0.1)  FAIL
   axi_clk mean arrival minus core_clk mean arrival, registers: +0.106 ns (within 0.1)  FAIL

The cause is the ECO's fresh route of the trunks and spines. Compared with the detailed
route, ``axi_clk_spine`` came out in 212 pieces on TopMetal1, Metal5 and Metal4, where
it had been one run on TopMetal1, and ``core_clk_spine`` has 41 TopMetal1 pieces where it
had 21. The trunks stayed on Metal5. The same clock report was then run outside the
flow, on sign-off's parasitics (``signoff run --only parasitics``) of two other
databases finished from the same route:

.. code-block:: text

   routed database before the ECO        axi_clk minus core_clk  +0.019 ns slow  +0.001 ns fast
   ECO with the trunks and spines kept   axi_clk minus core_clk  -0.034 ns slow  -0.053 ns fast

``runs/r12_held_spines.rst`` follows this up.

5 Open
======

- The clock match of design review R8 (+0.159 ns slow, +0.106 ns fast, against 0.1):
  the ECO must keep the trunks' and spines' wiring (run r12).
- The capture enable mutant in ``sae_timestamp``, and density, as in r09.

Excerpts: ``excerpts/r11_route_eco.txt``, ``excerpts/r11_detail_route.txt``,
``excerpts/r11_signoff.txt``, ``excerpts/r11_clock_report.txt``.
