.. ============================================================================
.. r12_held_spines.rst  The ECO with the trunks and spines kept
.. ============================================================================

=======================================================
Run r12: The ECO with the Clock Trunks and Spines Kept
=======================================================

1 Run
=====

Run r12 reran only the ECO stage on r11's routed database (``detail_route.odb``,
unchanged), in two variants. In both, the detailed route of the ECO moved to a session
of its own (``route_eco_route.tcl``), which reads the route guides from the database as
the detailed-route stage does.

- r12a routed all 11 clock nets with the trunk's non-default rule afresh, as r11 had.
- r12 routed the pad nets afresh but kept the wiring of the two trunks and the two
  spines.

Each ECO took about 10 minutes on eight threads: 2 nets split, 0 router violations,
0 antenna nets, no new open, 0 pins over their limits at 1.23 times the extracted
capacitance.

2 Clock match
=============

The databases were finished (``finish.tcl``) in a copy of the project outside the
build folder. ``signoff run --only parasitics`` extracted each at sign-off's corners,
and the project's clock report read the result:

.. code-block:: text

                                          axi_clk minus core_clk (limit 0.1 ns)
                                          slow        fast
   detailed route, before any ECO         +0.019      +0.001
   r11 / r12a, trunks and spines afresh   +0.159      +0.106     (same to the ps)
   r12, trunks and spines kept            -0.034      -0.053

In r12a the trunks kept to their Metal5 guides. As in r11, though, the ``axi_clk``
spine came out in 212 pieces on TopMetal1, Metal5 and Metal4, where the detailed route
had laid one run on TopMetal1, and ``axi_clk`` reached its 93 registers 0.148 ns later.

In r12 the router still rerouted the kept trunks and spines. Both trunks lie on Metal3,
off their held Metal5 guides, and ``core_clk_spine`` has 2 TopMetal1 pieces where it
had 21. That delays ``core_clk`` (mean 1.846 ns against 1.789 ns before the ECO) rather
than ``axi_clk`` (1.812 ns against 1.808), and the match stays within 0.1 ns. A first
ECO of r11, run outside the flow, had kept all 11 nets and left the pad net open. Only
the pad nets are therefore routed afresh.

Wire type FIXED and dont_touch do not stop the router. Holding the trunks and spines
would take special nets in a session read from DEF, whose wiring is spliced back
afterwards. The stage does not do this yet.

3 Next
======

The ECO exists only for the pins that the global-route repair leaves over their limits.
Run r13 cuts wires longer than 500 um in that repair (``flow/route.mk``), so that the
ECO may have nothing to do.
