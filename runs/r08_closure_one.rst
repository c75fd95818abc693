.. ============================================================================
.. r08_closure_one.rst  RTL freeze and the first whole sign-off run
.. ============================================================================

================================================
Run r08: RTL Freeze and First Whole Sign-off Run
================================================

1 Run
=====

Run r08 takes the RTL of commit 189a49d through the whole flow, from synthesis to the
GDS, on eight threads (88 minutes), and then runs ``make signoff`` once: the whole
``signoff run signoff/platte_sae.toml -j 8 --record`` in one part, then the project's own
checks on the sign-off parasitics and the hand-off views. The flow scripts are those of
commit 189a49d; the Makefile of commit ab0bb4d, which differs only in targets that run
after the GDS.

It answers the misses of run r07, each at its cause:

==========================  ===============================================  ==============================
r07 miss                    Cause                                            Change (commit 189a49d)
==========================  ===============================================  ==============================
crossings                   raw ``axi_rst_n`` and ``core_rst_n`` reached     the slave holds each handshake
                            the D pins of the slave's accept and request     two edges and judges it on its
                            flops through the ready gate                     synchronizers (design review
                                                                             R16)
clock report, skew and      ``core_clk_spine`` routed on Metal2, 0.740 ns    route guides hold the trunks to
``axi_clk`` match           to stripe 1                                      Metal5 and the spines to
                                                                             TopMetal1
clocks, slew                one register clock pin alone on a branch net     a register or macro clock pin
                            635 um wide                                      over 0.25 ns at the slow corner
                                                                             gets its own buffer
electrical                  repair on the global route had no margin, and    repair always runs, with 20%
                            ran only where the estimate already missed       slew and 25% load margins
antenna rounds              three detailed-route rounds of about 14 min      ratio margin 30 after global
                                                                             route
==========================  ===============================================  ==============================

The guides were tried first as an ECO on the routed database of r07: the four nets'
wires destroyed, new guides, and a detailed route of 645 s that left no violation and put
2,107 um of ``core_clk_spine`` on TopMetal1.

2 Flow
======

.. code-block:: text

   floorplan  die 1,650.40 x 2,455.61 um (4,052,729 um2), core 1,609.9 x 2,411.6 um, utilization 52.1%
   place      61,838 cells (57,662 without buffers), 54.5%
   tree       63,462 cells, 1,437 clock buffers, 205 hold buffers in func and 206 in shift, 55.6%
              1 clock pin buffered for slew (u_lane3/u_ring_wr/write_row[8], 0.260 ns)
   global     0 overflow; before repair setup -0.065 ns, hold -0.141 ns, 4 slew and load misses;
              after repair setup +0.038 ns (core_clk), hold +0.052 ns (fast); 14 diodes
              trunks held to Metal5 and spines to TopMetal1 by guides (FLW-0141)
   detailed   0 violations (1,958 s), two antenna rounds (839 and 846 s), 0 antenna nets, 65 diodes
              wire 3,217,526 um, TopMetal1 18,944 um (5,355 um in r07), 451,847 vias
              extracted in the stage: setup +1.758 ns core_clk, hold +0.014 ns core_clk (fast)

The antenna margin of 30 left no net over the ratio after global routing, but the
detailed route still left one, so two rounds ran where r07 needed three.

3 Sign-off
==========

The whole run took 82 minutes with DRC (64 minutes) the longest check, and ended
``SIGNOFF FAIL platte_sae (not signed off): 26 passed; failed: crossings, clocks,
electrical``. Two of the three failed only on their pending rows, which r08 had made
stale ("nothing fails under the pending row"), and ``electrical`` on one of them too.
With the rows removed and the capacitance row brought up to date, the three checks were
run again on the same layout with ``--only electrical,crossings,clocks``: PASS, PASS and
OPEN. The block is therefore open on one item, the capacitance below.

===========  ======  =====================================================================
Check        Result  Finding
===========  ======  =====================================================================
design       pass
bench        pass    2.875 core cycles per set, steering latency 5
coverage     pass    99.33% of lines, 98.97% of branches
mutants      pass    29 of 30 and 19 of 20; survivors in ``sae_axi_slave`` and ``sae_timestamp``
gatesim      pass    every run on the synthesized and the final netlist
size         pass    58,512 synthesized cells
equiv        pass    in ``func``, scan outputs not compared
rtl          pass
structure    pass
crossings    fail    only the two stale pending rows; PASS on the rerun
placement    pass
macros       pass
grid         pass
routing      pass    no router marker, open or short
antenna      pass
power        pass    72.59 mW at the typical corner, every pin annotated
ir           pass    0.039% on ``VSS``, 0.036% on ``VDD``, 648 feed points each
lvs          pass    the SRAMs as the kit's black boxes
drc          pass    0 markers of 862 rules; density not checked
corners      pass
parasitics   pass
slack        pass    every mode and corner
clocks       fail    only the stale pending row; PASS on the rerun
electrical   fail    ``B_DOUT[9]`` 68.49 fF against 64 fF, and a stale row; OPEN on the rerun
sdc          pass
constrained  pass
exceptions   pass
goals        pass    die area and both bench figures
record       n/a     15 figures written to ``runs/signoff.csv``
===========  ======  =====================================================================

The worst slacks of the sign-off timing (``timing/MODE/CORNER/sta.tsv``) are:

======  ===============  ==========  =========
Mode    Corner           Setup (ns)  Hold (ns)
======  ===============  ==========  =========
func    slow_1p08V_125C  +0.205      +0.246
func    typ_1p20V_25C    +1.636      +0.142
func    fast_1p32V_m40C  +2.111      +0.059
shift   slow_1p08V_125C  +0.646      +0.246
shift   typ_1p20V_25C    +1.793      +0.142
shift   fast_1p32V_m40C  +2.148      +0.059
======  ===============  ==========  =========

The worst setup path of ``func`` at the slow corner runs from the slave's held address
into the register file's read decode of lane 3 (``u_axi_slave/request_address[5]`` to
``u_regs/response_data[16]``, launched by ``axi_clk`` and captured by ``core_clk``),
through a string of ``sg13g2_buf_1`` fanout buffers with slews up to 1.87 ns. It meets
with +0.205 ns (r07: +0.509 ns on ``axi_rst_n`` to ``s_axi_bvalid``). Hold at the slow
corner, the SRAM read ports included, is at least +0.246 ns (design review R10).

**Electrical.** One pin is over its limit: ``B_DOUT[9]`` of lane 3's odd bank drives
68.49 fF against 64 fF at the slow corner. The read data flops take ``B_DOUT`` with no
logic in front of them, so repair has no buffer to add there; the wire to the flop must
shrink. The slews and the other loads of r07 are gone.

**Mutants.** A new survivor is in the slave: ``core_active`` stuck at 1 in
``read_accept & core_active``. It changes only the cycle at which ``s_axi_arready`` rises
again after a core reset that caught a read waiting for its handshake (the mutant drops
that handshake in the confirming edges and accepts the read again one cycle later), and
the bench checks the protocol, not that cycle. It needs a cycle-exact check of the ready
outputs after a core reset.

4 Project checks
================

``make signoff`` then ran the project's checks on the final database, netlist and sign-off
parasitics. Scan shift through all nine chains, the four-state simulation of the RTL and
the final netlist, the clock report, the per-lane capture report at both corners and the
utilization check pass:

===================================  ==============  =========  =============
Figure                               slow            fast       Limit
===================================  ==============  =========  =============
core_clk insertion, max              1.919 ns        0.842 ns   2.7 ns
Skew, core_clk and axi_clk together  0.414 ns        0.190 ns   0.6 ns
axi_clk mean less core_clk mean      +0.049 ns       +0.007 ns  within 0.1 ns
B_CLK slew                           0.054 ns        0.023 ns   0.15 ns
Lane capture skew, worst lane        0.122 ns        0.059 ns   0.5 ns
Lane data spread, worst lane         0.243 ns        0.080 ns   0.5 ns
Lane insertion, worst lane           1.405 ns        0.558 ns   2.7 ns
Lane setup slack, worst edge         3.072 ns        3.197 ns   positive
Lane hold slack, worst edge          3.543 ns        3.786 ns   positive
Utilization, floorplan and final     52.10%          55.89%     52%, 60%
===================================  ==============  =========  =============

Each check's bad input was rejected but one: the clock report's bad case, a late leaf on
an AXI register, stopped with ODB-0372 before writing its bad tree, because the tree
stage now holds every clock net. The case lifts the hold on its one net; run again on
the r08 database it gave ``axi_clk registers ... skew 1.070 FAIL`` as it should.

``make views`` built the hand-off views into ``build/views`` and read them back: OpenSTA
read both Liberty models, the netlist and both SPEF files, and KLayout read the abstract
(1,650.400 x 2,455.605 um, 338 signal pins) and the GDS, each signal pin holding its label;
the abstract with one pin moved 20 um was rejected.

5 Open
======

- ``B_DOUT[9]`` of lane 3's odd bank over its load limit (first attempt at it: the repair
  margins of this run, which cannot add a buffer on that pin's net).
- The new surviving mutant in the slave's read handshake.
- Density rules, which need metal fill.
- Two antenna rounds remain in detailed routing.

Excerpts: ``excerpts/r08_signoff.txt`` (verdict lines of both runs),
``excerpts/r08_worst_paths.txt``, ``excerpts/r08_clock_report.txt``,
``excerpts/r08_capture_report.txt``, ``excerpts/r08_clock_tree.txt``,
``excerpts/r08_congestion.txt`` and ``excerpts/r08_detail_route.txt``.
