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

The picture is the routed GDS of run r27 (macros in blue, Metal2 to TopMetal1 over
them), drawn by `flow/scripts/picture_routed.py` (`make picture-routed`).

## Status

**Main is signed off at commit 9877351** (run r27). A whole `make signoff` from a
clean checkout of that commit with an empty build folder, on 8 threads, gave **SIGNOFF
PASS** with 30 checks passed (`runs/excerpts/r27_signoff.txt`). Its `rebuilt` check held
the committed views equal to the ones built, and every project check and view check
passed (`runs/r27_signoff.rst`). `signoff/pending` is empty. Later commits change only
documents, run records and the picture. No `signoff run --release` has been made on
this layout, so it is not a release. The last release is 1.1 (commit 01e1582, run r18),
described in the Platte-SAE Release Notes.

Main repairs three faults of function of release 1.1 (Platte-SAE Design Review,
findings A1 to A3) and times the paths between `core_clk` and `axi_clk` across the
window of the divider outside the block (A4). The rules are stated in the interface
specification (sections 4.4, 6.2, 6.3, 6.5 and 6.7) and the integration notes
(sections 4 and 8):

- ARRIVAL is A - S less 1.5 samples, the time from the sync pulse to the marked word's
  rising edge at the lane pins, and DELAY holds the board's latency. The integer part
  of ARRIVAL names the latency only where the fraction of ARRIVAL lies between 0.35 and
  0.65, since one `core_clk` cycle of resolution cannot tell latency L with a phase just
  above 0 from L - 1 with a phase just below 1.
- The sub-set fraction is G(p) of the pattern position, so the phase at an edge grows by
  8/23 sample at every edge.
- A set whose taps reach ring words not written since the lane's reset is zero and
  refills the window, without UNDERRUN or OVERRUN.
- `axi_clk` rises 0.10 to 0.50 ns after every other rising edge of `core_clk` at the
  pins. It takes the window's middle as source latency, and the paths between the two
  clocks add half its width to their uncertainty, in both modes.

The testbench and the phase error vectors hold these rules. The alignment bench
(`tests/bench/sae_alignment_tb.sv`) adds boards of known latency and sampling phase:
ARRIVAL against latency plus phase, the lanes with DELAY at each latency, the integer
part of ARRIVAL against section 6.7, ARRIVAL and the accumulator's fraction at all 23
pattern positions, and output from ring words not written since a reset.

The table gives each target of the specification against the figures of run r27, with
release 1.1's (run r17) beside them. Insertion and skew are measured from the port at
each corner's delays, without the OCV derate, by the project's clock and capture
reports on sign-off's extraction.

| Target | Specification | Main (r27) | Release 1.1 (r17) | State |
|---|---|---|---|---|
| Power, workload at the typical corner | at most 55.0 mW, release 1.1's budget | 54.49 mW | 51.09 mW | met |
| Throughput | 2.875 core cycles per set | 2.875 | 2.875 | met |
| Steering latency | at most 6 core cycles (section 6.4 gives 5 with the pattern) | 5 | 5 | met |
| Synthesized cells | about 32,000 (estimate); sign-off holds 64,000 | 55,844, 67,087 in the final layout | 55,233, 63,508 | over the estimate |
| Outline | die at most 4,070,000 um2, release 1.0's die and pins | 1,650.40 x 2,455.61 um, pins equal | same | met |
| Utilization | at most 60% final | 57.73% | 56.51% | met |
| Setup, slow corner, OCV | positive in each mode | +0.425 ns func, +0.997 ns shift | +0.314, +1.050 | met |
| Hold, slow and fast, both modes | positive | +0.107 ns slow, +0.022 ns fast | +0.132, +0.037 | met |
| core_clk and axi_clk insertion | at most 2.7 ns | 2.376 ns slow, 0.981 ns fast | 2.341, 0.979 | met |
| core_clk and axi_clk skew | at most 0.6 ns (plan 0.5 ns) | 0.522 ns slow, 0.310 ns fast | 0.531, 0.225 | met, over the plan |
| axi_clk against core_clk mean (design review R8) | within 0.1 ns at the slow corner | +0.008 ns | -0.013 | met |
| Lane capture skew | at most 0.5 ns | 0.126 ns (slow, lane 2) | 0.145 | met |
| Lane data spread | at most 0.5 ns | 0.264 ns (slow, lane 0) | 0.227 | met |
| Lane insertion | at most 2.7 ns | 1.482 ns (slow, lane 3) | 1.400 | met |
| Lane edge slack, both edges, both corners | positive | setup +3.065 ns, hold +3.523 ns | +3.082, +3.511 | met |
| Clock pin slew (sign-off `clocks`) | at most 150 ps typical | every pin within | every pin within | met |
| Pin loads and slews (sign-off `electrical`) | within each pin's limit | every pin within | every pin within | met |
| Routing, DRC, LVS | clean | 0 markers, LVS clean | the same (r18) | met |
| Static IR drop | at most 3% per rail | 0.041% | 0.0385% (r18) | met |
| Mutants | 85% and 70% caught | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 (r18) | met |
| Coverage | 90% lines and branches | 99.36%, 98.99% | 99.33%, 98.90% (r16) | met |

Open items and known weaknesses:

- The skew of `core_clk` and `axi_clk` is 0.522 ns at the slow corner, within the
  specification's 0.6 ns and over the plan's 0.5 ns budget (design review F5). It comes
  from the stripe-wide register trees, which spread by up to 0.38 ns alone, and from
  group means that move by up to 0.17 ns between the tree's estimate and the route (run
  r23). A trial outside the flow that split each register tree into local groups read
  0.364 ns after the detailed route. The spare flop leaves are now split by location
  and need no buffer of their own (0.562 ns before, in run r25).
- The workload power is 54.49 mW, 0.51 mW under release 1.1's budget. The spare cells
  cost about 2.6 mW of it (run r23).
- DRC does not check density, because the signed-off GDS carries no fill. `make fill`
  writes a filled copy (`build/flow/final/6_filled.gds`), on which every density rule of
  the kit passes but TM2.c, the global TopMetal2 minimum, which only the chip's straps
  can meet (run r19, `runs/r19_fill.rst`). The extraction does not count the fill's
  coupling, so the fill stays out of the signed-off layout.
- OpenROAD's own extraction loses the nodes of the clock nets that share their name
  with their buffer (the SPEF reader takes them for pins, STA-1652), so the flow's slack
  tables after the detailed route time those nets without their wires. After the ECO of
  run r27 they read -0.023 ns of setup on one endpoint, where sign-off reads +0.425 ns.
  The electrical ECO's connectivity check and the final database (`finish.tcl`) rename
  those instances apart, so the check and sign-off read the nets whole.
- The flow's electrical ECO routes on the whole database and keeps the spines' wiring,
  which the router can still move (r12, r14). Its connectivity check stops an open
  result. The metal-only stage holds every net that a change does not touch as special
  wiring in a session read from DEF, and the electrical ECO does not yet.
- The metal-only stage was tried on run r23's database only. `make fill` on a changed
  layout has not been compared with the base's fill, and the trial has no row of its own
  in `runs/signoff.csv`, so its `record` check fails.
- The locked bench alone catches 19 of the 20 control mutants. Mutant 102 lets the
  low-limit flag of `sae_dpll` load at KI = 31, and only the integrator bench
  (`tests/bench/sae_integrator_tb.sv`) catches it, which a release run does not count.
- The alignment bench's pattern runs hold KI at 31, since with KI 13 the integrator
  moves ARRIVAL by a few thousandths beyond the 8/23-sample quantization.
- The SRAM read ports read both banks at each set, although one word often repeats a
  word that the tap window holds.
- The synthesized cell count is 1.7 times the specification's estimate (55,844 against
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
project's own checks of `tests/signoff/` (scan shift through every chain, a four-state
simulation, the clock and per-lane capture reports at both corners, utilization, the
spare cells, the filled copy of the GDS), each of which is also shown rejecting a bad
input, as is the ECO stage's connectivity check. A whole `make signoff` took
4 hours 11 minutes in run r27 with `NUM_CORES=8`. A release then runs
`signoff run signoff/platte_sae.toml --release` on the same database, as the release
notes describe. `make views` builds the hand-off views into `build/views/` (GDS, LEF
abstract, Liberty at the slow and fast corners, netlist, SPEF at both corners and the
constraints of both modes) from sign-off's own extraction of the routed database, reads
each back in OpenSTA or KLayout, and times both Liberty models port by port against the
routed netlist (`build/views/port_timing.txt`, at most 20 ps apart); the integration
notes describe them. Stages can be run alone: `make place`, `make cts`,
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

`make metal-eco ECO_CHANGES=FILE` applies a change list in metal and vias alone to the
routed database, with the spare cells that global placement puts in the base layers
(165 clusters on a staggered grid, `make spare_report`). Its trial change
(`tests/cases/eco_hold_trial.txt`) and sign-off configuration
(`signoff/platte_sae_eco_trial.toml`) name cells and nets of run r23's database and run
at commit 7209b5f. They stay in the tree, outside the build and CI.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface specification, integration notes, design review, release notes |
| `rtl/` | SystemVerilog RTL, one module per file, top `platte_sae` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model of the lane slice and its vector generator |
| `tests/` | CI script, floorplan check, further benches, the project's sign-off checks, bad inputs in `tests/cases/` |
| `flow/` | ORFS configuration, SDC for `func` and `shift`, the flow's own Tcl stages |
| `signoff/` | sign-off configuration, the specification's limits, supply feed points |
| `views/` | committed hand-off views written by `make views`: LEF abstract, Liberty models, SDC of both modes |
| `runs/` | table and records of the flow runs |
