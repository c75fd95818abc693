.. ============================================================================
.. r10_route_eco.rst  Electrical ECO on the routed database of run r09
.. ============================================================================

==============================================
Run r10: Electrical ECO on the Routed Database
==============================================

1 Run
=====

Run r10 starts from the routed database of run r09 (``detail_route.odb``) and adds the
flow's ECO stage, ``route_eco``, between detailed routing and the final database. It
answers the three pins that r09's sign-off found over their limits (``r09_read_flops.rst``, section 3). The stage ran on eight threads in 35 minutes, then
``finish`` and the GDS, and ``make signoff`` ran once on the result.

The stage runs in two sessions. The first (``flow/scripts/route_eco_misses.tcl``)
extracts the routed block with the kit's nominal rules, scales the capacitance by
``ECO_CAP_SCALE`` (1.23: sign-off's 1.12 for the slow corner, and 10% more), reads it
back as SPEF and lists every pin over a slew or load limit. The second
(``flow/scripts/route_eco.tcl``) moves the loads of each such net that lie more than
``ECO_REACH`` (100 um) from its driver onto an ``sg13g2_buf_8`` at the driver, legalizes
the new buffers with every other cell locked, reroutes the nets whose pins changed or
moved, mends antennas and checks the misses again.

2 Attempts
==========

Three attempts on the way each stopped on a tool behaviour, which the stage now avoids:

- ``repair_design`` with 25% margins on the extracted parasitics printed ``EST-0027 no
  estimated parasitics. Using wire load models.`` and found one fanout miss and none of
  r09's three. The misses are now found on the extraction, read back as SPEF, and each
  net is split by hand.
- Extraction and routing in one session stopped the router with ``DRT-1010 Unsupported
  non-orthogonal wire`` on nets that the ECO had not touched. Extraction now runs in a
  session of its own.
- The antenna round stopped with ``ODB-0373 Attempt to connect iterm to dont_touch net
  core_clk_spine``. The hold on the nets is now lifted around ``repair_antennas``.

3 ECO
=====

.. code-block:: text

   before: 9 pins over a slew or load limit at 1.23 times the extracted capacitance
     fanout9758/X, input6639/X, u_lane0/u_ring_wr/marker_address[1]$_DFFE_NP_/Q,
     u_lane1/u_ring/u_{even,odd}/u_macro/A_ADDR[0], u_lane2/u_ring/u_{even,odd}/u_macro/A_DIN[13],
     u_lane3/u_ring_wr/write_pointer_gray[4]$_DFF_PN0_/Q, u_lane3/u_ring_wr/write_pointer_gray[6]$_DFF_PN0_/Q
   7 nets split, 14 nets routed again, 7 cells new, resized or moved
   detailed route: 0 violations, took 1189 s
   detailed route, antenna round 1: 0 violations, took 693 s
   antennas: 0 nets over the ratio after 1 rounds
   after: 0 pins over a slew or load limit at 1.23 times the extracted capacitance

The slack table of the stage (``route_eco_slack.txt``) is read at the same 1.23 scale at
both corners, so it is harsher than sign-off (setup -0.076 ns on ``core_clk`` there);
sign-off's own figures follow.

4 Sign-off
==========

``make signoff`` (commit 56923f3, pending list empty, ``-j 12``) ran the whole sign-off in
one part and ended ``SIGNOFF FAIL platte_sae (not signed off): 25 passed; failed: routing,
drc, lvs, parasitics``. Every failure is one net:

.. code-block:: text

   FAIL  parasitics   fail slow_1p08V_125C: 1 of 65175 loaded nets have no or partial parasitics
                      (unrouted or open?): axi_clk_tap_pad10684
   FAIL  routing      fail opens: 1 of 65205 signal nets open: axi_clk_tap_pad10684
                      (axi_clk_tap_pad10697/A on Metal1 at 906.285 1366.680 um does not reach
                      axi_clk_tap_pad10696/X)
   FAIL  lvs          fail opens: 1 opens: axi_clk_tap_pad10684 is in 2 pieces
   FAIL  drc          fail rule/M3.d: 2 of 'Min. Metal3 area (um2) = 0.144' at (906.24, 1367.94),
                      (899.04, 1367.94)

The net is a pad buffer net of the ``axi_clk`` tree, held with the other clock nets, and
none of the ECO's 14 nets. Its wire had 24 entries after r09's route and 23 after the
ECO's first detailed route, which reported 0 violations. The router rewired it beside the
changed nets and left its load pin unreached. ``report_parasitic_annotation
-report_unannotated`` on the stage's own extraction names it ("Found 1 partially
unannotated drivers. axi_clk_tap_pad10696/X"), so the stage can find such nets itself.

Everything else passed. ``electrical`` passes every pin (worst slew 0.5396 ns of 0.5952 at
``A_DIN[30]`` of lane 2's even bank, worst load 269.3 fF of 300). Setup is +0.408 ns
(``func``, slow; r09 +0.222 ns on the same path, since one split net was the fanout
buffer of that decode) and +1.200 ns (``shift``); hold is +0.220 ns (slow) and +0.035 ns
(fast). IR drop is 0.038% on each rail, power 72.65 mW, coverage 99.33% and 98.97%, and
the mutants check caught 30 of 30 and 19 of 20.


5 Project checks
================

``make signoff`` then ran the project's checks. Scan shift, the four-state simulation,
the per-lane capture report and utilization (55.88%, 64,860 cells) pass. The clock
report fails at both corners on the match of the two clocks:

.. code-block:: text

   core_clk  registers    5922    1.597    1.922    2.080    0.483   PASS        PASS
   axi_clk   registers      93    1.788    1.794    1.799    0.010   PASS        PASS
   axi_clk mean arrival minus core_clk mean arrival, registers: -0.128 ns (within 0.1)  FAIL
   axi_clk mean arrival minus core_clk mean arrival, registers: -0.119 ns (within 0.1)  FAIL

In r09 the same report gave +0.009 and -0.005 ns, with a ``core_clk`` mean of 1.795 ns.
``make views`` built the hand-off views and read them back, and the port check found
all 1,546 arcs of the two models within 20 ps of the block (``excerpts/r10_port_timing.txt``); each bad case of the checks and views was rejected. ``make
signoff`` therefore ended with exit 1 on the sign-off verdict and the clock report.

The antenna round of the ECO put a diode on ``core_clk_spine`` and the router rerouted
it without the guides that hold the spine on TopMetal1. Both faults of this run come from
the ECO's router rewiring held clock nets.

6 Open
======

- The ECO stage must hold the clock nets' wiring (for example as special nets for its
  route, as the routed clock trees stand) and check every net's connectivity on its
  extraction before it writes the final database.
- The open net ``axi_clk_tap_pad10684``. A trial outside the flow on the r10 database
  destroyed that net's wire and ran the router again. It routed with 0 violations and 0
  antenna nets, but the extraction then found 35 partly connected drivers, the
  ``axi_clk`` tap and trunk among them. A plain reroute is therefore no fix: the clock
  nets have to be held. The ECO stage needs a connectivity check on its
  extraction, in a session of its own, and a reroute of each net that it names, before
  the final database is written. Every net's wire can also be compared with r09's.
- The capture enable mutant in ``sae_timestamp``, density, and the detailed-route stage's
  slack table read without wire parasitics, as in r09.

Correction from run r11: the extraction of a clean routed database already leaves 34
drivers partly annotated. They are the clock buffers that ``clock_trunk.tcl`` builds,
whose nets share their instance's name, so that the SPEF reader loses their nodes. The
35 of the trial above therefore showed one open at most, not 35
(``r11_eco_connectivity.rst``, section 2).

Excerpts: ``excerpts/r10_route_eco.txt`` (the stage's report), ``excerpts/r09_signoff.txt``
and ``excerpts/r09_port_timing.txt``.
