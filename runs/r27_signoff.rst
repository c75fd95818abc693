.. ============================================================================
.. r27_signoff.rst  Run r27, sign-off of the repaired layout
.. ============================================================================

=============================================
Run r27: Sign-off of the Repaired Layout
=============================================

1 Change
========

Run r27 is a whole ``make signoff`` on 8 threads from a clean checkout of commit
9877351 with an empty build folder. Its flow is run r26's (commit a9c3fbb), and its RTL
differs from r26's only in two comments of ``sae_timestamp.sv``. What changed is the
verification that sign-off runs:

* The testbench and the phase error vectors take the repaired rules of the Platte-SAE
  Interface Specification: the SYNC_PHASE fraction is G(p) of SYNC_POSITION (section
  6.2), x is A - S - 1.5 samples and DELAY holds each board's latency (section 6.3).
  ``model/gen_vectors.py`` writes the same ``tests/cases/phase_error.hex``, whose edge
  cases put A at S + 1.5 samples + x, and ``model/check_model.py`` decodes it again
  (58 of 58).
* The alignment bench's ``calibrate_arrival`` run checks section 6.7 in place of the
  retired procedure. Wherever the fraction of ARRIVAL lies from 0.35 to 0.65, its
  integer part must be the latency. DELAY from the integer part must lie within one of
  the latency, and a lane whose DELAY is one off may lie up to one sample further from
  the others than the 0.35 sample that lanes at their latency are held to.
* A new run of the alignment bench, ``pattern_phase``, seeks at every pair with delta 0
  and holds each lane's PHASE fraction to OFFSET less G(p) of the sync position, over
  all 23 positions.
* ``signoff/pending`` is empty, and the committed Liberty views are those that
  ``make views`` wrote on run r26's database.

2 Checks on the RTL
===================

With the locked files all eleven locked runs passed on the RTL, with 2.875 core cycles
per set and a steering latency of 5. The first mutants check on the RTL then caught 29
of 30 mutants. The survivor held bit 0 of G(p) at 1, a change of 2^-30 sample that no
register shows, since phase fields show bits 39 to 8:

::

    survivor 8 (all): rtl/sae_timebase.sv:57: bit 0 of 'case (next_position)' stuck at 1,
    in the logic of u_timebase.sub_fraction

With delta at 0, each seek leaves the accumulator's fraction at that of OFFSET less
G(p) of the sync event's position, and the steps after it are whole samples while KP
and KI are 31. At position 0 the survivor turns a fraction whose low byte is 0 into one
that borrows from bit 8, which PHASE shows. The ``pattern_phase`` run checks this
fraction at every pair (128 checks at seed 7). It fails on a copy of the RTL with that
bit held at 1, at the first pair whose sync event takes position 0:

::

    round 2 pair 2: lane 0 PHASE fraction 0x3e833f after a seek at sync position 0,
    OFFSET less G(p) gives 0x3e8340

The ``calibrate_arrival`` checks were seen failing on a copy of the RTL whose marker
path is 0.5 sample in place of 1.5, so that ARRIVAL reads one sample late:

::

    start 0 pair 0: lane 1 ARRIVAL 31.500 has fraction 0.500, but its integer part 31
    is not the latency 30

On the unchanged RTL, ``calibrate_arrival`` held 139 ARRIVAL reads at seed 1 and 156 at
seed 2 to the latency, and put one lane at seed 1 one off, which stayed within its
limit. ``signoff run --only lock,design,bench,coverage,mutants`` at commit 9877351 then
passed: coverage 99.357% of lines and 98.986% of branches, mutants 30 of 30 and 20 of 20
control mutants. The locked bench alone catches 19 of the 20 control mutants, as in
release 1.1, and the integrator bench catches the twentieth.

3 Early figures on run r26's database
=====================================

Before r27 was laid out, ``signoff run --only bench,gatesim,parasitics,power,ir,goals``
ran on a copy of run r26's build at commit 77bf4b8, whose testbench is r27's. It passed
``gatesim`` 22 of 22 on the synthesized and final netlists, read 54.487 mW on the
workload and 0.041% of static drop. ``goals`` stopped on the die area, which that
selection of checks does not measure. The final netlist of r27 is equal to r26's.

4 Flow
======

The run took 4 hours 11 minutes. Synthesis took 2 minutes, floorplan to placement 3,
the clock tree 11, global routing 17, detailed routing 50, the routed ECO 58 and the
views 12. The sign-off run took 67 minutes, most of it in ``drc`` (59 minutes), and the
project checks 27. Every stage report but for its run times, the final netlist and the
five committed views came out equal to run r26's, so the flow repeats at 8 threads.
Global routing ended with no overflow. After the ECO the flow's own extraction read
-0.023 ns of setup on one ``core_clk`` endpoint at the slow corner, as in r26; that
extraction loses the nodes of the clock nets named like their buffers, and sign-off,
which reads the nets whole, found +0.425 ns.

5 Sign-off
==========

``make signoff`` gave SIGNOFF PASS with 30 checks passed, ``frozen``, ``levels``,
``faults`` and ``record`` not applicable (``excerpts/r27_signoff.txt``). ``rebuilt`` held
the five committed views equal to the ones just built, and the views read back and
timed their 1,546 port arcs within 20 ps of the block. ``record`` wrote its 15 figures
to ``runs/signoff.csv``, which now holds r27's.

The table below compares the sign-off figures with run r26's, the same layout, whose
bench-based checks could not pass on the testbench of that time.

======================================  ==================  ==================
Figure (sign-off)                       r26                 r27
======================================  ==================  ==================
Verdict                                 FAIL, 21 passed     PASS, 30 passed
Setup, slow, func / shift               +0.425 / +0.997 ns  +0.425 / +0.997 ns
Hold, fast / slow                       +0.022 / +0.107 ns  +0.022 / +0.107 ns
Power, workload, typical                not measured        54.487 mW
Static drop, worst rail                 not measured        0.041% (0.488 mV)
Bench runs                              12 of 19            19 of 19
Gate-level runs, both netlists          not passed          22 of 22
Coverage, lines / branches              not measured        99.357% / 98.986%
Mutants, all / control                  not drawn           30 of 30 / 20 of 20
Throughput, steering latency            not measured        2.875, 5 cycles
DRC, LVS, routing                       clean               clean
Placed cells, utilization               67,087, 57.73%      67,087, 57.73%
======================================  ==================  ==================

The power is 0.51 mW under the 55.0 mW budget of release 1.1, and 3.40 mW over release
1.1's 51.09 mW. Of the difference, the 170 spare clusters' flops and trees account for
most (run r23 read 53.73 mW with them on release 1.1's RTL), and the repaired RTL for
the rest. Clock power is 17.33 mW, sequential 19.50 mW, combinational 9.54 mW and the
macros 8.12 mW.

6 Project checks
================

Every project check of ``make signoff`` passed, and each refused its bad input
(``excerpts/r27_project_checks.txt``): scan shift through all nine chains, the
four-state run, the clock report, the capture report, utilization (54.80% placed,
57.73% final), the fill check and the spare report (2,550 spare cells in 170 clusters,
reach 101.1 um against 120 um).

The clock report (``excerpts/r27_clock_report.txt``) reads a ``core_clk`` insertion of
2.376 ns at the slow corner and 0.981 ns at the fast corner, and a skew over the
registers of both clocks of 0.522 ns slow and 0.310 ns fast. ``axi_clk``'s mean lies
+0.008 ns from ``core_clk``'s at the slow corner, with its source latency. The capture
report (``excerpts/r27_capture_report.txt``) reads, over the four lanes and both
corners, at most 0.126 ns of capture skew, 0.264 ns of data spread and 1.482 ns of
insertion, and at least +3.065 ns of setup and +3.523 ns of hold slack on either edge.

7 Not checked
=============

* Density is not checked by ``drc``, as in every run since r19. The filled copy of
  the GDS passes the fill check, and its density stays open on the global TopMetal2
  minimum, which only the chip's straps can meet.
* The skew of 0.522 ns at the slow corner is within the specification's 0.6 ns and over
  the plan's 0.5 ns budget (design review F5).
* No ``signoff run --release`` was made on this database, so main is signed off but
  not released.
