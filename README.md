# Platte-SAE

Platte-SAE is the cross-board sample alignment engine of a four-board ultrasound
acquisition backplane chip, in IHP SG13G2 at 115 MHz. Four boards each send two
16-bit partial beams at 40 MSPS on a forwarded-clock lane. Each lane is written into
a ring of two 512 x 32 two-port SRAMs on its own clock, and on the core clock a
per-lane digital PLL steers a 40-bit phase accumulator that addresses the ring and
sets the phase of a Farrow resampler. All eight streams leave the block as one
aligned 128-bit set on the sync-pulse time base, one set per 2.875 core cycles. An
AXI4-Lite register file holds gains, offsets, timestamps and lock status.

![Routed layout](doc/layout.png)

The picture is the routed GDS of run r25 (macros in blue, Metal2 to TopMetal1 over
them), drawn by `flow/scripts/picture_routed.py` (`make picture-routed`).

## Status

**Release 1.1 is commit 01e1582** (run r18, 51.09 mW on the workload), released
2026-12-24. It lowers the power of release 1.0 (commit c82d2f5, run r15, 73.05 mW) by
clock gating by function, with the same function, outline, pins and targets. A whole
`make signoff` from a clean checkout of commit 01e1582 with an empty build folder
(run r18) gave **SIGNOFF PASS** (30 passed, `rebuilt` and `lock` among them), and every
project check and the hand-off views passed. `signoff run --release` on that database
then gave **SIGNOFF PASS** with 31 checks passed (`runs/excerpts/r18_release.txt`). The
Platte-SAE Release Notes (section 2) give the SHA-256 of its GDS, netlist and SPEF
files. Its RTL is commit dec26b2, first taken to GDS in run r17, whose netlist r18
equals, so the figures of r17 below are those of the release.

After the release, main gained the integrator bench (`tests/bench/sae_integrator_tb.sv`)
and the filled copy of the GDS (`make fill`), with the same RTL and flow. A whole
`make signoff` from a clean checkout of commit 4859053 with an empty build folder (run
r20) gave **SIGNOFF PASS** (30 passed; `runs/excerpts/r20_signoff.txt`), the same
figures in `runs/signoff.csv`, views equal to the committed ones, and every project
check passing, the fill check among them. Its mutants check caught 30 of 30 and 20 of
20, with no survivor.

**Release 1.1 carries three faults of function** (Platte-SAE Design Review, findings A1
to A3), and its constraints take `axi_clk` to rise with `core_clk` at the pins (A4).
After the start-up of the integration notes, lanes of one board latency can be aligned a
whole sample apart, because ARRIVAL held 1.5 samples of the block's own delay. ARRIVAL
spreads over 0.65 to 0.70 sample with the position of the events in the 23-cycle pattern.
After a lane starts, about 400 sets carry interpolations of ring words from before its
reset. The alignment bench (`tests/bench/sae_alignment_tb.sv`) fails on each of these on
release 1.1's RTL.

**Main is not signed off.** It repairs the three faults in the RTL (commit 9eda351) and
states the repaired rules in the interface specification (sections 4.4, 6.2, 6.3, 6.5
and 6.7), the integration notes (section 8) and the plan (sections 4.1 and 4.3):

- ARRIVAL is A - S less 1.5 samples, the time from the sync pulse to the marked word's
  rising edge at the lane pins, and DELAY holds the board's latency. The integer part
  of ARRIVAL names the latency only where the fraction of ARRIVAL lies between 0.35 and
  0.65, since one `core_clk` cycle of resolution cannot tell latency L with a phase just
  above 0 from L - 1 with a phase just below 1.
- The sub-set fraction is G(p) of the pattern position, so the phase at an edge grows by
  8/23 sample at every edge.
- A set whose taps reach ring words not written since the lane's reset is zero and
  refills the window, without UNDERRUN or OVERRUN.

On the repaired RTL (commit 814049e) the alignment bench passes seven of its eight runs:
ARRIVAL within
0.336 sample of latency plus phase, lanes at most 0.21 sample apart over six starts (0.257
over 36 more), the spread of ARRIVAL over all 23 positions 0.348 sample, and no stale set.
The eighth run, `calibrate_arrival +seed=1`, keeps the old rule (DELAY from the integer
part of ARRIVAL) and stays as a listed miss: a lane whose arrival lies 0.113 sample below
a whole sample gets a DELAY one above its latency and lies 0.908 sample off. Seven of the
eleven runs of the locked bench hold the old rules (the SYNC_PHASE fraction F(c) in five,
cases built for x = A - S in `exact` and `align`) and fail. Each stands in
`signoff/pending` with the rule that replaces it, and `coverage` and `mutants`, which need
every run to pass, stand there too, so neither is measured on main. The locked
`tests/cases/phase_error.hex` takes the old x, and `model/check_model.py` reports it as
open.

The constraints time every path between `core_clk` and `axi_clk` across the window of
`axi_clk`'s rising edge at the pins, 0.10 to 0.50 ns after `core_clk`'s, which the
integration notes (section 4) derive from a divider of the kit's cells and give as a rule
for the chip. `axi_clk` takes the window's middle as source latency and the paths between
the clocks add half its width to their uncertainty, in both modes. The clock report
judges `axi_clk`'s match to `core_clk`'s mean (design review R8) with the source latency
included and at the slow corner alone.

Run r24 (commit fd5999e, before the window; `runs/r24_alignment.rst`) took the repaired
RTL through the flow first, and needed two fixes on the way: a net that electrical repair
leaves at nine loads is split by a buffer, and the spare flop ends its cluster's shorter
row, so that repair may size it up. Run r25 took the repaired RTL with the window's
constraints through the whole flow and
`make signoff` on 8 threads (commit b07f14a; `runs/r25_window.rst`). Sign-off gave
SIGNOFF FAIL with 21 checks passed (`runs/excerpts/r25_signoff.txt`). Its timing passed
in both modes at every corner across the window: setup +0.537 ns at the slow corner in
functional mode and +0.947 ns in shift, hold +0.026 ns at the fast corner. DRC, LVS,
routing, antennas, equivalence, crossings, the power grid and the electrical checks
passed, and the clock-pin slew passed at every pin, since clock tree buffers whose loads
read over 0.19 ns at the slow corner are now sized up (run r24 had read up to 157.16 ps
against 150 ps at the typical corner on five flops of lane 3's write branch and four
spare flops). `clocks` failed only on the two pending rows for that slew, which are now
removed; with them removed it passed 40 of 40 on r25's database
(`runs/excerpts/r25_clocks.txt`). Power and static drop were not measured, since they take their activity from
the locked workload run, which fails on the changed rules; `bench`, `coverage`,
`mutants`, `gatesim` and `goals` stay open for the same reason, and `rebuilt` on release
1.1's Liberty views. Scan shift, four-state, the clock report (`core_clk` skew 0.562 ns
at the slow corner, insertion 2.415 ns, `axi_clk` +0.029 ns from `core_clk`'s mean;
`runs/excerpts/r25_clock_report.txt`), utilization (57.70%), the fill check and the
hand-off views' checks passed. The capture and spare reports stopped on faults of their
own (a global variable that the window's constraints leave, and a chain-ending spare flop
whose `scan_out` port and antenna diode the report did not count); both were mended, and
both then passed on r25's database and refused their bad inputs.

Before these repairs, main was at work toward release 1.2, which adds spare cells in the
base layers and a stage that makes a change in metal and vias alone, on release 1.1's RTL.
Its state is given by runs r21 to r23 (`runs/r21_spare_cells.rst`), and the table below
keeps release 1.1's figures.

- Global placement places 165 clusters of 15 spare cells (one scan flop, NAND, NOR,
  XOR, multiplexer, AND-OR-invert, OR-AND-invert, inverter, buffer, delay cell, three
  ties and two antenna diodes) on a staggered grid of 100 um reach, fixed before scan
  stitching and tie sharing. `make spare_report` checks the mix, ties, lane clusters
  and the reach from every `core_clk` and `axi_clk` register against 120 um.
  In run r23 the 165 clusters hold 2,475 cells (3.7% of the final layout's cells,
  32,632 um2), the reach is 101.2 um and the final utilization is 57.45%
  (`runs/excerpts/r23_spare_report.txt`).
- `make metal-eco ECO_CHANGES=FILE` applies a change list to the routed database and
  routes the changed nets alone, with every other net held as special wiring, and
  compares every unchanged net with the base before it streams the GDS. Its trial on a
  development database passed sign-off's `frozen` (base layers, ports, pins, outline,
  logic), `routing`, `antenna`, `drc` and `lvs` checks, and its trial on run r23's
  database is given below. `make fill` on a changed layout has not yet been compared
  with the base's fill.
- Run r23 (`make signoff` on 8 threads from global placement, at commit edc3ce8 with
  the trunk change of bb9b6b3) gave SIGNOFF FAIL with 29 checks passed and only
  `rebuilt` failed, since the committed views are release 1.1's. Those two Liberty
  views stand in `signoff/pending` until release 1.2's base is signed off, and with the
  list `rebuilt` reads OPEN. Setup is +0.180 ns at the slow corner in functional mode
  (+0.999 ns in shift), under the +0.2 ns target of release 1.2, and hold +0.060 ns at
  the fast corner. Every project check passed,
  among them the clock report and the spare report (`runs/excerpts/r23_signoff.txt`).
- The trial change (`tests/cases/eco_hold_trial.txt`) put spare delay cell
  `spare_c142_delay0` ahead of the scan input with the least hold slack in r23, on
  the database of r23. The stage took 105 s on 4 threads, routed the 3 changed nets and
  1 net over the newly connected pin, and held 2,791 clock nets, which came out
  unchanged. Its own sign-off configuration (`signoff/platte_sae_eco_trial.toml`)
  passed 30 checks, `frozen` among them with `base_layers`, `ports`, `pins`, `outline`
  and `logic` kept and no cell added, removed, resized or moved. It failed only
  `record`, since `runs/signoff.csv` has no row of its own. The endpoint's hold slack
  at the fast corner rose from +0.060 to +0.346 ns, and its setup slack at the slow
  corner fell from 7.597 to 6.886 ns. The trial's change list and configuration name
  cells and nets of r23's database and run at commit 7209b5f. They stay in the tree,
  outside the build and CI, until they are pointed at a later base.
- With two spare flops a cluster, run r21 read 55.67 mW against the 55.0 mW budget, so
  each cluster now holds one flop. Run r23 reads 53.73 mW, 2.64 mW over release 1.1.
- The electrical ECO of the flow left both clock trunks open in runs r21 and r22. Its
  connectivity check now judges every net (it stopped r22 on exactly those two), and the
  ECO routes the trunks from nothing. In r23 the check passed with no open, and
  sign-off found none.
- The skew of `core_clk` and `axi_clk` (0.531 ns in release 1.1 against the plan's
  0.5 ns) comes from the stripe-wide register trees, which spread by up to 0.38 ns
  alone, and from group means that move by up to 0.17 ns between the tree's estimate
  and the route. A trial outside the flow that splits each register tree into local
  groups read 0.364 ns after the detailed route. The spare flop trees are built by the
  tree builder from sinks 100 to 200 um apart, and some of their leaves drive wires of
  up to 600 um, so their slew buffers make those flops the latest registers. In r23 the
  skew is 0.581 ns at the slow corner, within the 0.6 ns limit and over the plan's
  budget, and the insertion 2.478 ns.

Open for release 1.2: setup at the slow corner (+0.180 ns against +0.2 ns), the spare
trees' late leaves and the skew within the plan's 0.5 ns (design review F5), the fill of
a changed layout against the base's, the trial's own row in `runs/signoff.csv`, and a
whole `make signoff` from a clean checkout followed by the release run. The figures
above come from runs r21 to r23 on commits 309126c to bb9b6b3 (r23's flow scripts are
those of commit 7209b5f but for comments).

Run r16 took the gated RTL through the flow first and gave 51.12 mW at sign-off, but
missed hold at the fast corner by 1.5 ps and the setup target in shift mode
(`runs/r16_clock_gating.rst`). Run r17 fixed both at their causes: the core reset
tree is sized up before the shift-mode repair, and the ECO stage now delays the last
hold misses and splits the slowest stage of any setup path under 0.25 ns.

The die is 1,650.40 um wide and 2,455.61 um tall, 4,052,729 um2, release 1.0's. The
flow holds this die and core as fixed figures, and the floorplan check holds the die
and every pin to the committed abstract, so the change of cell area moved no macro or
pin. The floorplan utilization of the gated netlist is 51.4%, reported against the
planned 52%.

The table gives each target of the specification against the measured result of r17,
with release 1.0's (r15) beside it. Insertion and skew are measured from the port at
each corner's delays, without the OCV derate, by the project's clock and capture
reports on sign-off's extraction.

| Target | Specification | Release 1.1 (r17) | Release 1.0 (r15) | State |
|---|---|---|---|---|
| Power, workload at the typical corner | at most 55.0 mW for release 1.1 | 51.09 mW | 73.05 mW | met |
| Throughput | 2.875 core cycles per set | 2.875 | 2.875 | met |
| Steering latency | at most 6 core cycles (the bench requires 5) | 5 | 5 | met |
| Synthesized cells | about 32,000 (estimate); sign-off holds 64,000 | 55,233, 63,508 in the final layout | 58,512, 65,856 | over the estimate |
| Outline | die at most 4,070,000 um2, release 1.0's die and pins | 1,650.40 x 2,455.61 um, pins equal | same | met |
| Utilization | at most 60% final | 56.51% | 56.34% | met |
| Setup, slow corner, OCV | positive; at least +0.2 ns in each mode for release 1.1 | +0.314 ns func, +1.050 ns shift | +0.464, +0.410 | met |
| Hold, slow and fast, both modes | positive | +0.132 ns slow, +0.037 ns fast | +0.250, +0.047 | met |
| core_clk and axi_clk insertion | at most 2.7 ns | 2.341 ns slow, 0.979 ns fast | 1.993, 0.875 | met |
| core_clk and axi_clk skew | at most 0.6 ns | 0.531 ns slow, 0.225 ns fast | 0.380, 0.173 | met |
| axi_clk against core_clk mean (design review R8) | within 0.1 ns | -0.013 ns slow, -0.008 ns fast | -0.017, -0.019 | met |
| Lane capture skew | at most 0.5 ns | 0.145 ns (slow, lane 2) | 0.115 | met |
| Lane data spread | at most 0.5 ns | 0.227 ns (slow, lane 0) | 0.245 | met |
| Lane insertion | at most 2.7 ns | 1.400 ns (slow, lane 3) | 1.443 | met |
| Lane edge slack, both edges, both corners | positive | setup +3.082 ns, hold +3.511 ns | +3.042, +3.535 | met |
| Clock pin slew (sign-off `clocks`) | at most 150 ps typical | every pin within | every pin within | met |
| Pin loads and slews (sign-off `electrical`) | within each pin's limit | every pin within | every pin within | met |
| Routing, DRC, LVS, IR drop | clean, at most 3% | 0 markers, LVS clean, 0.0385% (r18) | 0 markers, LVS clean, 0.039% | met |
| Mutants | 85% and 70% caught | 30 of 30, 19 of 20 (r18 release run); 20 of 20 with the integrator bench (r20) | 30 of 30, 19 of 20 | met |
| Coverage | 90% lines and branches | 99.33%, 98.90% (r16) | 99.33%, 98.97% | met |

The power of r17 by cell group is that of r16 within 0.03 mW. In r16 the scan flops
fell from 33.21 to 18.45 mW, the clock-tree buffers from 21.00 to 15.11 mW, the time
stampers from 6.45 to 1.29 mW and the register file from 4.66 to 0.26 mW
(`runs/excerpts/r16_power_breakdown.txt`). The estimate at the clock-tree stage, from
a gate-level run of the workload on that stage's netlist, was 51.16 mW, against 51.12
at sign-off.

Open items and known weaknesses:

- DELAY must come from the board's latency. The integer part of ARRIVAL cannot name it
  within one `core_clk` cycle of a whole sample, and the alignment bench's
  `calibrate_arrival +seed=1`, which takes DELAY from it, fails as a listed miss (a lane
  0.908 sample off). No function of one lane's ARRIVAL can serve both latency L with a
  phase just above 0 and L - 1 with a phase just below 1.
- Seven runs of the locked bench, and with them `coverage`, `mutants`, `gatesim`, `power`
  and `ir`, fail on the repaired rules until the locked bench takes them, so main has no
  measured power, drop, coverage or mutant figure (`signoff/pending`).
- The alignment bench's pattern run holds KI at 31, since with KI 13 the integrator moves
  ARRIVAL by a few thousandths beyond the 8/23-sample quantization (0.350 to 0.354
  against 0.35). Its pulses lie about 2.7 us apart, further apart than ARRIVAL, as the
  integration notes now require.
- The skew of `core_clk` in run r25 is 0.562 ns at the slow corner, within the
  specification's 0.6 ns and over the plan's 0.5 ns budget (design review F5). Its latest
  registers are the spare flops that still get a slew buffer of their own, since the
  leaves of the spare flop trees drive wires of up to 700 um. Commit a9c3fbb splits each
  spare leaf by location instead. Run r26 at that commit passed sign-off's `slack` (setup
  +0.425 ns, hold +0.022 ns) and `clocks` when run alone, and its clock report read
  0.522 ns (`runs/r25_window.rst`, section 5). Its whole `make signoff` gave r25's
  verdict, SIGNOFF FAIL with 21 passed and DRC and LVS clean (`runs/excerpts/r26_signoff.txt`);
  its project checks other than the clock report were not read.
- The project's capture and spare reports ran with faults of their own in `make signoff`
  of run r25; the figures above come from running them again on its database.
- The locked bench never holds an integrator at its limit, so the mutant that lets the
  low-limit flag of `sae_dpll` load at KI = 31 survived it. A pair whose error is not
  negative clears the flag, and a lane held at -2^24 then reads the low 25 bits of the
  unlimited sum (0 when the step that reached the limit overflowed the shift), so its
  rate is wrong by up to 1/32 of a sample per set. A second bench
  (`tests/bench/sae_integrator_tb.sv`) holds each lane at both limits with errors
  pointing away from them, and catches the mutant. A release counts the locked bench
  alone, which catches 19 of the 20 control mutants, so release 1.1's release run
  lists mutant 102 as a survivor. The design was not changed. The integrator bench also
  holds every lane a few steps above -2^24 at KI = 31 while an error of about -20
  samples would take the sum below the limit, where the same mutant sets the flag.
- DRC does not check density, because the signed-off GDS carries no fill. `make fill`
  writes a filled copy (`build/flow/final/6_filled.gds`), on which every density rule of
  the kit passes but TM2.c, the global TopMetal2 minimum, which only the chip's straps
  can meet (run r19, `runs/r19_fill.rst`). With sign-off's density rules on, the `drc`
  check would stay open on TM2.c, and the extraction does not count the fill's
  coupling, so the fill stays out of the signed-off layout.
- OpenROAD's own extraction loses the nodes of the clock nets that share their name
  with their buffer (the SPEF reader takes them for pins, STA-1652), so the flow's slack
  tables after the detailed route time those nets without their wires. The electrical
  ECO's connectivity check renames those instances in its own sessions and judges every
  net, and the final database (`finish.tcl`) renames them apart, so sign-off reads the
  nets whole.
- The flow's electrical ECO routes on the whole database and keeps the spines' wiring,
  which the router can still move (r12, r14). Its connectivity check stops an open
  result. The metal-only stage holds every net that a change does not touch as special
  wiring in a session read from DEF, and the electrical ECO does not yet.
- The SRAM read ports read both banks at each set, although one word often repeats a
  word that the tap window holds; reading only the new bank would change the window's
  sources, which release 1.1 does not do.
- The synthesized cell count is 1.7 times the specification's estimate (55,233 against
  about 32,000) at the smallest accepted Farrow order. The 40-bit phase datapaths of
  the time stamper and loop filter and the register file's timestamps set most of it.

## Using it

The project needs these installed tools: the `signoff` command (the project's sign-off,
configured in `signoff/platte_sae.toml`), OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-check, `signoff run signoff/platte_sae.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with its checks
(an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply stops it), the floorplan and scan check (`tests/check_floorplan.tcl`,
which also holds the die and every pin to the committed abstract `views/platte_sae.lef`,
and is shown failing on a flipped macro, a capture flop outside its strip and a moved
pin), the check that the committed supply feed points are those of the grid, and
`signoff run --early` on the placed database.

Outside CI, `make signoff` rebuilds everything from a clean checkout to GDS, builds the
hand-off views (`make views`), runs `signoff run signoff/platte_sae.toml`, whose `rebuilt`
check holds the views committed in `views/` to the ones just built, and then the
project's own checks of
`tests/signoff/` (scan shift through every chain, a four-state simulation, the clock and
per-lane capture reports at both corners, utilization, the filled copy of the GDS), each of which is also shown
rejecting a bad input, as is the ECO stage's connectivity check. A whole `make signoff`
takes about two hours (117 minutes in run r20, with `NUM_CORES=8`). A release
then runs `signoff run signoff/platte_sae.toml --release` on the same database, as the
release notes describe. `make views` builds the hand-off views
into `build/views/` (GDS, LEF abstract, Liberty at the slow and fast corners, netlist, SPEF
at both corners and the constraints of both modes) from sign-off's own extraction of the
routed database, reads each back in OpenSTA or KLayout, and times both
Liberty models port by port against the routed netlist (`build/views/port_timing.txt`,
at most 20 ps apart); the integration notes describe them. Stages can be run alone: `make place`, `make cts`,
`make global_route`, `make detail_route`, `make route_eco` (the ECO on the routed
database: electrical repair, named reroutes and metal patches, then a connectivity
check), `make finish`, `make gds`, `make fill` (a filled copy of the GDS for the chip's
fill step), `make checks`, `make picture-routed`.
`make power-estimate` estimates the workload power of the clock-tree database
(`ESTIMATE_DB` names another) from a gate-level run of the workload, at the typical
corner with placement parasitics, into `build/flow/reports/power_estimate.txt`; it takes
about 15 minutes on 4 threads.
Results go to `build/flow/`. The settings are in `flow/config.mk` (every stage),
`flow/route.mk` (repair on the global route) and `flow/eco.mk` (the ECO), so that a
change in the last two reruns only routing or only the ECO.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file, top `platte_sae` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model of the lane slice and its vector generator |
| `tests/` | CI script, floorplan check, the project's sign-off checks, bad inputs in `tests/cases/` |
| `flow/` | ORFS configuration, SDC for `func` and `shift`, the flow's own Tcl stages |
| `signoff/` | sign-off configuration, the specification's limits, supply feed points |
| `views/` | committed hand-off views written by `make views`: LEF abstract, Liberty models, SDC of both modes |
| `runs/` | table and records of the flow runs |
