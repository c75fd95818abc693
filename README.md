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

The picture is the routed GDS of run r15 (macros in blue, Metal2 to TopMetal1 over
them), drawn by `flow/scripts/picture_routed.py`.

## Status

**Release 1.0 is commit c82d2f5**. Run r15 took the frozen RTL (commit 189a49d)
through the whole flow to GDS, and `make signoff` then ended **SIGNOFF PASS**
(29 checks passed; `frozen`, `rebuilt`, `levels`, `faults` and `record` not applicable).
The project's own checks and the hand-off views passed too. `signoff run --release` on
the same database also gave **SIGNOFF PASS**, with 30 checks passed and the record
check among them. The block is signed off; the open items below remain.

The database of r15 was built in one build folder that started empty on this build
machine, by successive `make` calls from committed files, each stage rerun where the
content of its inputs changed (runs r11 to r15). A clean checkout of the release commit
c82d2f5, with an empty build folder, then ran `make gds` (37.8 minutes on 8 threads) and
`make signoff` (12 threads). It gave **SIGNOFF PASS** (28 passed; `lock` not applicable
there, since that copy lies outside the project's folder), and wrote figures equal to
those of `runs/signoff.csv`. Its project checks and views were still running when these
figures were committed, so r15's stand for them.

The flow and sign-off of r15 ran at commit e2889b3, and the figures below come from
run r15 unless another run is named. The way there is recorded in
`runs/r11_eco_connectivity.rst`, `runs/r12_held_spines.rst`, `runs/r13_wire_length.rst`
and `runs/r14_notch_patch.rst`. Those runs, in short:

- the ECO stage got a connectivity check and stopped writing open clock nets (r11);
- the clock trunks and spines keep their wiring in the ECO (r12);
- the global-route repair cuts wires over 500 um, so the ECO had no pin to repair (r13);
- one Metal2 notch that the router does not see was patched (r14, r15).

The die of the frozen RTL is 1,650.40 um wide and 2,455.61 um tall, 4,052,729 um2, at
52.1% floorplan utilization, within the specification's goal of 4,070,000 um2. The flow
holds this die and core as fixed figures, so a later change of cell area moves no macro or
pin. Later RTL changes need a reason from a report, a review or a failing test, named in
their commit.

The table gives each target of the specification against the measured result.
Insertion and skew are measured from the port at each corner's delays, without the
OCV derate, by the project's clock and capture reports on the sign-off parasitics.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput | 2.875 core cycles per set | 2.875 (r15) | met |
| Steering latency | at most 6 core cycles | 5 (r15) | met |
| Synthesized cells | about 32,000 (estimate); sign-off holds 1.5 x 64,000 | 58,512 synthesized, 65,856 in the final layout (r15) | over the estimate |
| Outline | die at most 4,070,000 um2 at 52% | 1,650.40 x 2,455.61 um, 4,052,729 um2, 52.1% | met |
| Utilization | at most 60% final | 56.34% (r15) | met |
| Setup, slow corner, OCV, both modes | positive | +0.464 ns func, +0.410 ns shift (r15) | met |
| Hold, slow and fast, both modes | positive | +0.250 ns slow, +0.047 ns fast (r15) | met |
| core_clk and axi_clk insertion | at most 2.7 ns | 1.993 ns slow, 0.875 ns fast (r15) | met |
| core_clk and axi_clk skew | at most 0.6 ns | 0.380 ns slow, 0.173 ns fast (r15) | met |
| axi_clk against core_clk mean (design review R8) | within 0.1 ns | -0.017 ns slow, -0.019 ns fast (r15) | met |
| Lane capture skew | at most 0.5 ns | 0.115 ns (slow, lane 2) (r15) | met |
| Lane data spread | at most 0.5 ns | 0.245 ns (slow, lane 0) (r15) | met |
| Lane insertion | at most 2.7 ns | 1.443 ns (slow, lane 3) (r15) | met |
| Lane edge slack, both edges, both corners | positive | setup +3.042 ns, hold +3.535 ns (r15) | met |
| Clock pin slew (sign-off `clocks`) | at most 150 ps typical | every pin within, worst 107.7 ps (r15) | met |
| Pin loads and slews (sign-off `electrical`) | within each pin's limit | every pin within; worst slew 0.3967 ns of 0.5952 (r15) | met |
| Routing, LVS, parasitics | no open, no short | 0 router violations, LVS clean, every loaded net extracted (r15) | met |
| DRC | clean | 0 markers over 862 rules (r15); density not checked | met, density open |
| Static IR drop | at most 3% per rail | 0.039% on VSS, 0.037% on VDD (r15) | met |
| Mutants | 85% and 70% caught | 30 of 30, 19 of 20 (r15) | met |
| Coverage | 90% lines and branches | 99.33%, 98.97% (r15) | met |
| Power, workload at the typical corner | none given | 73.05 mW (r15) | shown |

Corrected since run r10, at their causes:

- The ECO stage left a clock pad net open (r10) while its router counted no violation.
  The stage now ends with a connectivity check of its own, in a session of its own. It
  reads the extraction back as SPEF and stops on any driver that misses a load it
  reached before the ECO. It also routes the pad nets that carry the trunk's
  non-default rule from nothing, and keeps the wiring of the trunks and spines, since
  routed afresh they moved `axi_clk` 0.159 ns behind `core_clk` (r11). With no pin to
  repair, it passes the routed database on untouched.
- The ECO found long wires that the global-route estimate read short (r11). Repair on
  the global route now also cuts wires over 500 um (`flow/route.mk`), and in r13 the ECO
  found no pin over a limit at 1.23 times the extracted capacitance.
- The detailed-route stage's slack table now reads its extraction through SPEF, and
  lists electrical misses and drivers whose parasitics miss a load.
- One Metal2 notch inside a net (0.2099 um against 0.21, run r13), which the router does
  not count, is filled by a metal patch of the ECO stage (`ECO_PATCHES` in
  `flow/eco.mk`). A reroute of that net instead (r14) broke the `axi_clk` spine beside it,
  and the stage's connectivity check stopped it.

Open items and known weaknesses:

- One mutant survives, and the mutants check passes its bars with it: the capture enable
  of the held marker address in `sae_timestamp`, inverted, which no output can see, since
  the lane holds the address from the request toggle until the acknowledge returns and
  the core reads it only on the edge after the capture. The proof needs that handshake
  across two clocks and does not finish.
- DRC does not check density, because the flow adds no metal fill yet.
- OpenROAD's own extraction loses the nodes of the 34 clock nets that share their name
  with their buffer (the SPEF reader takes them for pins, STA-1652), so the flow's slack
  tables after routing time those nets without their wires, and the ECO's connectivity
  check judges only drivers that are not in that baseline. The final database
  (`finish.tcl`) renames the instances apart, and sign-off reads the nets whole.
- The ECO stage cannot route a net beside the clock spines without disturbing them
  (r14). Holding them would take special nets in a session read from DEF, which the
  stage does not do; its connectivity check stops such a result.
- The synthesized cell count is 1.8 times the specification's estimate (58,512 against
  about 32,000) at the smallest accepted Farrow order. The 40-bit phase datapaths of the time stamper and loop filter
  and the register file's timestamps set most of it.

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
per-lane capture reports at both corners, utilization), each of which is also shown
rejecting a bad input, as is the ECO stage's connectivity check. A whole `make signoff`
takes about two and a half hours (the flow on 8 threads, sign-off on 12), and release
1.0 came from
`signoff run signoff/platte_sae.toml --release`. `make views` builds the hand-off views
into `build/views/` (GDS, LEF abstract, Liberty at the slow and fast corners, netlist, SPEF
at both corners and the constraints of both modes) from sign-off's own extraction of the
routed database, reads each back in OpenSTA or KLayout, and times both
Liberty models port by port against the routed netlist (`build/views/port_timing.txt`,
at most 20 ps apart); the integration notes describe them. Stages can be run alone: `make place`, `make cts`,
`make global_route`, `make detail_route`, `make route_eco` (the ECO on the routed
database: electrical repair, named reroutes and metal patches, then a connectivity
check), `make finish`, `make gds`, `make checks`, `make picture-routed`.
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
