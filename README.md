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

The picture is the routed GDS of run r08 (macros in blue, Metal2 to TopMetal1 over
them), drawn by `flow/scripts/picture_routed.py`.

## Status

The block is **not signed off**. The RTL is frozen at commit 189a49d. Run r08 took it
from a clean synthesis through the clock trees, routing and the GDS with the scripts of
that commit, and `make signoff` (Makefile of commit ab0bb4d) then ran the whole sign-off
in one part, the project's own checks and the hand-off views
(`runs/r08_closure_one.rst`). The figures below come from run r08. The run ended SIGNOFF FAIL, on one capacitance
miss and on three rows of `signoff/pending` that r08 had made stale; with those rows
removed, `crossings`, `clocks` and `electrical` were run again on the same layout
(`--only`) and gave PASS, PASS and OPEN, the last on the one row that stays.

The die of the frozen RTL is 1,650.40 um wide and 2,455.61 um tall, 4,052,729 um2, at
52.1% floorplan utilization, within the specification's goal of 4,070,000 um2. Later RTL
changes need a reason from a report, a review or a failing test, named in their commit.

The table gives each target of the specification against the measured result.
Insertion and skew are measured from the port at each corner's delays, without the
OCV derate, by the project's clock and capture reports on the sign-off parasitics.

| Target | Specification | Measured (run r08) | State |
|---|---|---|---|
| Throughput | 2.875 core cycles per set | 2.875 | met |
| Steering latency | at most 6 core cycles | 5 | met |
| Synthesized cells | about 32,000 (estimate); sign-off holds 1.5 x 64,000 | 58,512 synthesized, 64,885 in the final layout | over the estimate |
| Outline | die at most 4,070,000 um2 at 52% | 1,650.40 x 2,455.61 um, 4,052,729 um2, 52.1% | met |
| Utilization | at most 60% final | 55.89% | met |
| Setup, slow corner, OCV, both modes | positive | +0.205 ns func, +0.646 ns shift | met |
| Hold, slow and fast, both modes | positive | +0.246 ns slow, +0.059 ns fast | met |
| core_clk and axi_clk insertion | at most 2.7 ns | 1.919 ns slow, 0.842 ns fast | met |
| core_clk and axi_clk skew | at most 0.6 ns | 0.414 ns slow, 0.190 ns fast | met |
| axi_clk against core_clk mean (design review R8) | within 0.1 ns | +0.049 ns slow, +0.007 ns fast | met |
| Lane capture skew | at most 0.5 ns | 0.122 ns | met |
| Lane data spread | at most 0.5 ns | 0.243 ns | met |
| Lane insertion | at most 2.7 ns | 1.405 ns | met |
| Lane edge slack, both edges, both corners | positive | setup +3.072 ns, hold +3.543 ns | met |
| Clock pin slew (sign-off `clocks`) | at most 150 ps typical | every pin within | met |
| Pin loads (sign-off `electrical`) | within each pin's limit | `B_DOUT[9]` of one SRAM 68.49 fF against 64 fF | **missed** |
| Static IR drop | at most 3% per rail | 0.039% on VSS, 0.036% on VDD | met |
| LVS | clean | pass | met |
| DRC | clean | pass, 0 markers (the kit's main rules; density not checked) | met |
| Mutants | 85% and 70% caught | 29 of 30, 19 of 20 | met |
| Coverage | 90% lines and branches | 99.33%, 98.97% | met |
| Power, workload at the typical corner | none given | 72.59 mW | shown |

What fails in run r08, each listed in `signoff/pending` with its figure:

- `electrical`: `B_DOUT[9]` of lane 3's odd SRAM bank drives 68.49 fF against its 64 fF
  limit at the slow corner. The read data flops take `B_DOUT` with no buffer in front,
  so the wire from the pin to the flop has to shrink.

The project's own checks (scan shift through nine chains, four-state simulation, clock
report, per-lane capture report, utilization) all pass on r08, and each rejects its bad
input. The clock report's bad case stopped in the run before it wrote its bad tree,
since the tree stage now holds every clock net; it lifts that hold on its one net now,
and run again on the r08 database the report rejected it. The views were built and read
back.

Corrected since run r07, at their causes (commit 189a49d):

- `crossings`: the AXI slave no longer takes the raw resets as data; it holds each
  handshake for two edges and judges it on its synchronizers (design review R16).
- `clocks`: the one clock pin over 150 ps of slew gets its own buffer at the tree stage.
- `electrical`: the SRAM address slews and the overloaded repair buffer, by margins on
  the repair after global routing.
- The spines of `core_clk` and `axi_clk` are held on TopMetal1 and the trunks on Metal5 by
  route guides (18,944 um of TopMetal1 in r08, 5,355 um in r07).

Other open items:

- Two mutants survive, and the mutants check passes its bars with them. One is the
  capture enable of the held marker address in `sae_timestamp`, inverted, which no output
  can see, since the lane holds the address from the request toggle until the
  acknowledge returns and the core reads it only on the edge after the capture; the proof
  needs that handshake across two clocks and does not finish. The other is new in r08:
  `core_active` stuck at 1 in the slave's read handshake. It changes only the cycle at
  which `s_axi_arready` rises again after a core reset that caught a read waiting for its
  handshake, which the bench does not check cycle by cycle. It needs a cycle-exact check
  of the ready outputs after a core reset.
- DRC does not check density, because the flow adds no metal fill yet.
- The integration notes do not yet give the Liberty models' setup, hold and
  clock-to-output beside the block's own timing of the same ports, and no release has
  been made.
- Detailed routing still needs two antenna rounds of about 14 minutes each.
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
constraints of both modes) and reads each back in OpenSTA or KLayout; the integration
notes describe them. Stages can be run alone: `make place`, `make cts`,
`make global_route`, `make detail_route`, `make finish`, `make gds`, `make checks`,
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
