.. ============================================================================
.. r07_first_signoff.rst  First routed block and first sign-off run
.. ============================================================================

==============================================
Run r07: First Routed Block and Sign-off Run
==============================================

1 Run
=====

Run r07 continues r06 through detailed routing, the finish stage and the GDS, on eight
threads, and then runs the whole sign-off once on the result. The RTL is that of commit
8e3299e and the scripts are those of commit 4d32f98, except that the detailed-route
stage wrote its report with the earlier form of its wire-total lines (the routing
commands are the same). The sign-off configuration is that of commit 3e23f22.

The sign-off was run in two parts at once, each with its own folder, to finish sooner:

.. code-block:: text

   signoff run signoff/platte_sae.toml --only logic,timing,layout,decks,project -j 9 --out build/signoff/platte_sae --record
   signoff run signoff/platte_sae.toml --only function -j 4 --out build/signoff_function --record

The project's own checks then ran with ``make signoff-checks`` on the parasitics that
sign-off extracted.

2 Routing
=========

Detailed routing ended with no violation of the router's rules. Three antenna rounds
followed, each with a fresh route of the changed nets, and left no net over the ratio.

.. code-block:: text

   detailed route: 0 violations, took 1959 s
   detailed route, antenna round 1: 0 violations, took 852 s
   antenna round 1: 4 nets over the ratio, took 917 s
   detailed route, antenna round 2: 0 violations, took 703 s
   antenna round 2: 1 nets over the ratio, took 769 s
   detailed route, antenna round 3: 0 violations, took 704 s
   antenna round 3: 0 nets over the ratio, took 753 s
   antennas: 0 nets over the ratio, 53 diodes

The wire length is 3,196,148 um (Metal2 848,118, Metal3 1,142,475, Metal4 852,830, Metal5
347,367 and TopMetal1 5,355 um) with 451,128 vias. The finish stage connected the
supplies of 1,443 held clock cells and renamed 35 trunk and tap buffers apart from their
nets. The stage's own extraction gave +1.882 ns of setup on ``core_clk`` at the slow
corner and +0.015 ns of hold at the fast corner.

3 Sign-off
==========

The results of both parts are listed below. The second part ended with SIGNOFF FAIL
after 3,289 s of DRC, and the function part with SIGNOFF PARTIAL.

===========  ======  =====================================================================
Check        Result  Finding
===========  ======  =====================================================================
design       pass
bench        pass    2.875 core cycles per set, steering latency 5
coverage     pass    99.32% of lines, 98.97% of branches
mutants      pass    30 of 30 and 19 of 20; one survivor in ``sae_timestamp``
gatesim      pass    every run on the synthesized and the final netlist
size         pass
equiv        pass    in ``func``, scan outputs not compared
rtl          pass
structure    fail    ``s_axi_bresp[0]``, ``s_axi_rresp[0]`` constant; 10 AXI inputs unread
crossings    fail    5,980 crossings unlisted, raw resets into the AXI handshake
placement    pass
macros       pass
grid         pass
routing      pass    no router marker, open or short
antenna      pass
power        pass    every pin annotated from the workload
ir           pass    0.04% on ``VDD`` and on ``VSS`` at the 648 feed points of each
lvs          pass    the SRAMs as the kit's black boxes
corners      pass
parasitics   pass
slack        pass    every mode and corner
clocks       fail    one clock pin at 159.41 ps at the typical corner
electrical   fail    two ``A_ADDR`` slews, ``B_DOUT`` and one buffer over capacitance
sdc          pass
constrained  pass
exceptions   pass
drc          pass    the kit's main rules; density not checked
goals        error   die area met; the bench figures were measured in the other part
record       n/a     15 figures written to ``runs/signoff.csv``
===========  ======  =====================================================================

The worst slacks of the sign-off timing, read from its reports, are the following.

======  ===============  ==========  =========  ===================================================
Mode    Corner           Setup (ns)  Hold (ns)  Worst setup path
======  ===============  ==========  =========  ===================================================
func    slow_1p08V_125C  +0.509      +0.267     ``axi_rst_n`` to ``s_axi_bvalid``
func    typ_1p20V_25C    +1.470      +0.133
func    fast_1p32V_m40C  +2.014      +0.059
shift   slow_1p08V_125C  +0.284      +0.267
shift   typ_1p20V_25C    +1.787      +0.133
shift   fast_1p32V_m40C  +2.150      +0.059
======  ===============  ==========  =========  ===================================================

The worst hold path at the fast corner runs from a lane 2 capture flop to the write data
register (``u_lane2/u_rx/beam1_capture[12]`` to ``u_lane2/u_ring_wr/write_data[28]``).
Hold at the slow corner on the SRAM read ports is positive, the worst path of the slow
corner being +0.267 ns (design review R10).

4 Diagnosis
===========

**Crossings.** The check found ``axi_clk`` and ``core_clk`` unrelated, since the
configuration did not say that they keep a fixed phase, and the lane enable bits under
their netlist name ``enable``. Both are configuration faults and are corrected in commit
4081a3f. The remaining failures are in the design: the raw ``axi_rst_n`` and
``core_rst_n``, which gate the AXI ready outputs, also reach the data inputs of the
slave's accept and request flops (``u_axi_slave/read_accept``, ``request``,
``request_address``), so a reset that falls between ``axi_clk`` edges can change those
inputs in their setup window. The slave must take its own accept from the ready state
before the raw gate, which is an RTL change with this report as its reason.

**Clock skew.** The sign-off run and the project's clock report both show the
``core_clk`` tree wider than the estimates of r06: 0.714 ns of skew at the slow corner
(1.600 to 2.314 ns), and ``axi_clk`` 0.164 ns before ``core_clk``'s mean. The DEF shows
the cause. ``core_clk_spine`` was routed on Metal2 and Metal3, not on TopMetal1, and the
spine driver to the tap of stripe 1 takes 0.740 ns where 0.05 ns was estimated:

.. code-block:: text

   4  346.6318    0.0560    0.1715    0.3296 ^ core_clk_spine_driver/X (sg13g2_buf_16)
   3  105.1013    0.0882    0.7401    1.0697 ^ core_clk_tap1_buffer/X (sg13g2_buf_16)

The spine and trunk nets must be held to their layers in routing, for example by
routing them as special nets before global route.

**Electrical.** ``A_ADDR[3]`` of both lane 1 banks has 0.642 ns of slew against 0.595 ns,
``B_DOUT[11]`` of lane 0's even bank drives 77.35 fF against its 64 fF limit, so its
capture flop is farther than planned, and one repair buffer (``fanout10502``) drives
332.6 fF against 300 fF.

**Clock slew.** The clock pin of ``u_lane2/u_ring_rd/odd_word[0]`` has 159.41 ps at the
typical corner against 150 ps. It is the one register pin over the limit, out of 6,568.

**Structure.** The two response bits are constant by the specification (only OKAY and
SLVERR are given), and the ten unread inputs are address bits 1 and 0 and the protection
types, which the specification ignores. Commit 4081a3f lists them with that reason.

5 Project checks
================

The project's own checks ran on the final database and netlist with the sign-off
parasitics. Scan shift through all nine chains, the four-state simulation of the RTL and
of the final netlist, the per-lane capture report at both corners and the utilization
check pass (utilization 52.08% at the floorplan and 55.84% in the final layout), and each
bad input was rejected. The clock report fails:

===================================  ==============  =========  =============
Figure                               slow            fast       Limit
===================================  ==============  =========  =============
core_clk insertion, max              2.314 ns        1.156 ns   2.7 ns
Skew, core_clk and axi_clk together  0.714 ns        0.423 ns   0.6 ns
axi_clk mean less core_clk mean      -0.164 ns       -0.146 ns  within 0.1 ns
B_CLK slew                           0.056 ns        0.024 ns   0.15 ns
Lane capture skew, worst lane        0.027 ns        0.026 ns   0.5 ns
Lane data spread, worst lane         0.287 ns        0.094 ns   0.5 ns
Lane insertion, worst lane           1.196 ns        0.475 ns   2.7 ns
Lane setup slack, worst edge         3.003 ns        3.180 ns   positive
Lane hold slack, worst edge          3.622 ns        3.824 ns   positive
===================================  ==============  =========  =============

6 Not judged
============

The ``goals`` check of the second part reported an error for the two bench figures,
because that part did not run the bench; the function part measured them (2.875 core
cycles per set and 5 cycles of steering latency, against goals of 2.875 and 6), and the
die area goal passed. A single whole run, as ``make signoff`` starts it, judges all
three together; it has not been run yet. DRC ran the kit's main rules without the
density rules, which need metal fill that the flow does not add yet. The power of the
workload is 72.3 mW at the typical corner.
