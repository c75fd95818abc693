.. ============================================================================
.. r13_wire_length.rst  Global-route repair by wire length
.. ============================================================================

=============================================
Run r13: Global-Route Repair by Wire Length
=============================================

1 Run
=====

Run r13 reran global and detailed routing on r11's tree (``cts.odb``, unchanged), at
eight threads, with ``repair_design -max_wire_length 500`` on the global route
(``ROUTE_MAX_WIRE_LENGTH`` in ``flow/route.mk``, commit 7d8e51f). The two nets that the
ECO of r11 and r12 repaired were long wires that the global-route estimate read short:

- an ``sg13g2_nor2_1`` driving one flop 795 um away (3.27 ns of slew against 2.51 at
  1.23 times the extracted capacitance);
- an ``sg13g2_buf_1`` whose eight loads spread over about 1,050 um (0.31 pF against 0.30).

The repair found 739 long wires and inserted 1,117 buffers in 822 nets (+0.9% area).
The global route had no overflow, and the slack on its estimate was +0.182 ns on
``core_clk`` (+0.104 ns in r11).

2 Route and ECO
===============

The detailed route took 1,366 s with two antenna rounds: 0 violations, 0 antenna nets,
43 diodes. On the nominal extraction no pin was over its limit, and setup was +0.831 ns
(``core_clk``). At 1.23 times the capacitance the ECO found no miss either, and passed
the routed database on unchanged:

.. code-block:: text

   # 0 pins over a slew or load limit at 1.23 times the extracted capacitance
   no pin over a limit: the routed database passes on unchanged

3 Sign-off
==========

``make signoff`` (commit 7d8e51f, ``-j 12``) ended:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1339 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1360.80, 2282.40)
   SIGNOFF FAIL platte_sae (not signed off): 28 passed; failed: drc

All the other checks passed:

- Setup +0.464 ns (``func``, slow) and +0.410 ns (``shift``).
- Hold +0.250 ns (slow) and +0.047 ns (fast).
- Electrical: the worst slew is 0.3967 ns of 0.5952.
- IR drop 0.039%, power 73.05 mW.
- Utilization 56.34%, with 65,856 placed cells.
- Coverage and mutants as in r11.

The project's checks that ran before the run was stopped all passed: scan shift, the
four-state simulation, the capture report and utilization. The clock report read
-0.017 ns (slow) and -0.019 ns (fast) for ``axi_clk`` against ``core_clk``. The
bad-input cases and the views were not run: the run was stopped for run r14.

**The DRC marker.** It is a notch inside one net, ``u_lane1/u_farrow/_2928_``. The
router laid its Metal2 with jogs of 5 and 15 nm, at x = 1360.795, 1360.800 and
1360.815 um, and two corners of that one polygon lie 0.2099 um apart, against 0.21. The
router counts no such notch. The fix is to route the net again in the ECO stage, which
now takes a list of nets (``ECO_REROUTE_NETS`` in ``flow/eco.mk``). That is run r14.
