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

The picture is the routed GDS of run r10 (macros in blue, Metal2 to TopMetal1 over
them), drawn by `flow/scripts/picture_routed.py`.

## Status

The block is **not signed off**. The RTL is frozen at commit 189a49d. Run r09 took it
through the whole flow again with the SRAM read flops placed at their pins, and run r10
added the electrical ECO stage on r09's routed database; `make signoff` then ran the
whole sign-off once on the result, with the pending list empty, followed by the
project's own checks and the hand-off views (`runs/r09_read_flops.rst`,
`runs/r10_route_eco.rst`). The flow and sign-off of r10 ran at commit 56923f3. The
figures below come from run r10 unless a run is named.

Run r10 ended **SIGNOFF FAIL**: 25 checks passed, and `routing`, `drc`, `lvs` and `parasitics` failed. All four failures are one fault of the ECO
stage. Its detailed route rewired `axi_clk_tap_pad10684`, a pad net of the `axi_clk` tree
beside the changed nets, and left it open between two buffers while reporting no
violation. `routing`, `lvs` and `parasitics` fail on that net alone, and `drc` on two Min. Metal3 area markers at its open ends. The electrical
misses that the ECO was made for are gone: `electrical` passes every pin, the SRAM
outputs included. The five rows of `signoff/pending` list this net.

The die of the frozen RTL is 1,650.40 um wide and 2,455.61 um tall, 4,052,729 um2, at
52.1% floorplan utilization, within the specification's goal of 4,070,000 um2. Later RTL
changes need a reason from a report, a review or a failing test, named in their commit.

The table gives each target of the specification against the measured result.
Insertion and skew are measured from the port at each corner's delays, without the
OCV derate, by the project's clock and capture reports on the sign-off parasitics.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput | 2.875 core cycles per set | 2.875 (r10) | met |
| Steering latency | at most 6 core cycles | 5 (r10) | met |
| Synthesized cells | about 32,000 (estimate); sign-off holds 1.5 x 64,000 | 58,512 synthesized, 64,860 in the final layout (r10) | over the estimate |
| Outline | die at most 4,070,000 um2 at 52% | 1,650.40 x 2,455.61 um, 4,052,729 um2, 52.1% | met |
| Utilization | at most 60% final | 55.88% (r10) | met |
| Setup, slow corner, OCV, both modes | positive | +0.408 ns func, +1.200 ns shift (r10) | met |
| Hold, slow and fast, both modes | positive | +0.220 ns slow, +0.035 ns fast (r10) | met |
| core_clk and axi_clk insertion | at most 2.7 ns | 2.080 ns slow, 0.980 ns fast (r10) | met |
| core_clk and axi_clk skew | at most 0.6 ns | 0.483 ns slow, 0.276 ns fast (r10) | met |
| axi_clk against core_clk mean (design review R8) | within 0.1 ns | -0.128 ns slow, -0.119 ns fast (r10); +0.009 and -0.005 ns in r09 | **missed** |
| Lane capture skew | at most 0.5 ns | 0.115 ns (r10) | met |
| Lane data spread | at most 0.5 ns | 0.246 ns (r10) | met |
| Lane insertion | at most 2.7 ns | 1.353 ns (r10) | met |
| Lane edge slack, both edges, both corners | positive | setup +3.048 ns, hold +3.547 ns (r10) | met |
| Clock pin slew (sign-off `clocks`) | at most 150 ps typical | every pin within (r10) | met |
| Pin loads and slews (sign-off `electrical`) | within each pin's limit | every pin within; worst 0.5396 ns of 0.5952, 269.3 fF of 300 (r10) | met |
| Routing, LVS, parasitics | no open | one open net, `axi_clk_tap_pad10684`, left by the ECO stage (r10) | **missed** |
| DRC | clean | 2 markers of M3.d at the ends of that open net (r10); density not checked | **missed** |
| Static IR drop | at most 3% per rail | 0.038% on VSS and on VDD (r10) | met |
| Mutants | 85% and 70% caught | 30 of 30, 19 of 20 (r10) | met |
| Coverage | 90% lines and branches | 99.33%, 98.97% (r10) | met |
| Power, workload at the typical corner | none given | 72.65 mW (r10) | shown |

What fails in run r10:

- `routing`, `lvs` and `parasitics`: the open net `axi_clk_tap_pad10684` left by the ECO
  stage's router (also two Min_Area markers on Metal3 at its open ends). The fix is a
  connectivity check in the ECO stage (`report_parasitic_annotation -report_unannotated`
  on the extraction finds it), and a reroute of each net it names.

- The project's clock report: the mean arrival of `axi_clk` is 0.128 ns (slow) and 0.119 ns
  (fast) before that of `core_clk`, against 0.1 ns, where r09 gave +0.009 and -0.005 ns.
  The `core_clk` registers now see 1.922 ns on average (1.795 ns in r09). The ECO's
  antenna round put a diode on `core_clk_spine` and rerouted it, outside the route guides
  that hold the spine to TopMetal1. The other project checks pass.

The ECO stage therefore has to leave the clock nets' wiring alone: both faults come from
its router rewiring held clock nets beside the changed ones.

Corrected since run r08, at their causes:

- `electrical`, `B_DOUT[9]` (run r09): global placement now moves each SRAM read flop
  more than 80 um from its pin to the pin, and repair buffers the flop's output instead.
- `electrical`, three pins of r09 (two SRAM write addresses at 0.678 ns against 0.5952,
  one flop at 302.6 fF against 300): the ECO stage finds the misses on the extraction at
  1.23 times its capacitance and splits each net's far loads onto a buffer at its driver.
- `mutants`: `+test=reset_ready` checks the edge at which each AXI ready output rises after
  a core reset (interface specification, section 3.1) and catches the slave mutant that
  survived r08.
- Hand-off views: the timing models are written at the drivers' slews and without the
  output load, carry the block's minimum clock-to-output, and are timed port by port
  against the routed netlist (1,546 arcs within 20 ps on the views of r09 and of r10).

Other open items:

- One mutant survives, and the mutants check passes its bars with it: the capture enable
  of the held marker address in `sae_timestamp`, inverted, which no output can see, since
  the lane holds the address from the request toggle until the acknowledge returns and
  the core reads it only on the edge after the capture. The proof needs that handshake
  across two clocks and does not finish.
- DRC does not check density, because the flow adds no metal fill yet.
- The detailed-route stage's slack table "extracted parasitics" is read without wire
  parasitics (extraction reaches the timer only through SPEF), so its figures are not
  those of the routed block; the ECO stage reads its extraction back as SPEF.
- No release has been made.
- The placed cell count is 1.9 times the specification's estimate at the smallest
  accepted Farrow order. The 40-bit phase datapaths of the time stamper and loop filter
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
also shown failing on a flipped macro), the check that the committed supply feed points
are those of the grid, and `signoff run --early` on the placed database.

Outside CI, `make signoff` rebuilds everything from a clean checkout to GDS, runs
`signoff run signoff/platte_sae.toml` and then the project's own checks of
`tests/signoff/` (scan shift through every chain, a four-state simulation, the clock and
per-lane capture reports at both corners, utilization), each of which is also shown
rejecting a bad input. It ends with `make views`, which builds the hand-off views into `build/views/` (GDS, LEF
abstract, Liberty at the slow and fast corners, netlist, SPEF at both corners and the
constraints of both modes) and reads each back in OpenSTA or KLayout, and times both
Liberty models port by port against the routed netlist (`build/views/port_timing.txt`,
at most 20 ps apart); the integration notes describe them. Stages can be run alone: `make place`, `make cts`,
`make global_route`, `make detail_route`, `make route_eco` (the electrical ECO on the
routed database), `make finish`, `make gds`, `make checks`,
`make picture-routed`.
Results go to `build/flow/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file, top `platte_sae` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model of the lane slice and its vector generator |
| `tests/` | CI script, floorplan check, the project's sign-off checks, bad inputs in `tests/cases/` |
| `flow/` | ORFS configuration, SDC for `func` and `shift`, the team's Tcl stages |
| `signoff/` | sign-off configuration, the specification's limits, supply feed points |
| `runs/` | table and records of the flow runs |
