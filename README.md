# Platte-SAE

Platte-SAE is the cross-board sample alignment engine of a four-board ultrasound
acquisition backplane chip, in IHP SG13G2 at 115 MHz. Four boards each send two
16-bit partial beams at 40 MSPS on a forwarded-clock lane. Each lane is written into
a ring of two 512 x 32 two-port SRAMs on its own clock, and on the core clock a
per-lane digital PLL steers a 40-bit phase accumulator that addresses the ring and
sets the phase of a Farrow resampler. All eight streams leave the block as one
aligned 128-bit set on the sync-pulse time base, one set per 2.875 core cycles. An
AXI4-Lite register file holds gains, offsets, timestamps and lock status.

![Layout](doc/layout_place.png)

The picture is the placed database of run r04b (macros in blue, cell density in
orange, pins at the edges), drawn by `flow/scripts/picture.py`.

## Status

The block is **not signed off**. The RTL, testbench, reference model, constraints for
both modes and the flow through the clock trees and global route exist at full size.
Detailed routing, the GDS and the whole `signoff run` have not completed yet, so no
routed or sign-off figure exists, and every target that needs them is open. The
placement figures come from run r05 and the tree and global-route figures from run r06
(`runs/`), both made from the RTL of commit 8e3299e and the scripts of commit c901455.
The testbench figures come from `signoff run --only lock,design,bench,mutants` and
`--only coverage` on commit 8e3299e.

The table gives each target of the specification against the measured result, with the
run that gave it. Insertion and skew are measured from the port without the OCV derate.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 2.875 core cycles per set | 2.8750 | bench `+test=workload` | met |
| Steering latency | at most 6 core cycles | 5 | bench `+test=workload`, STEER register | met |
| Synthesized cells | about 32,000 (estimate); sign-off holds 1.5 x 64,000 | 58,416 | r05 | over the estimate |
| Outline | die at most 4,070,000 um2 at 52% | 1,650.1 x 2,455.2 um, 4,051,373 um2, 52.1% | r05 | met |
| Utilization | at most 60% placed and final | 54.5% placed, 55.5% after the trees | r05, r06 | met so far |
| Setup, slow corner, OCV | positive slack | core_clk +0.048 ns, axi_clk +0.498 ns, lanes +2.99 ns at global route | r06 | not yet extracted |
| Hold, slow and fast | positive slack | +0.051 ns fast, +0.296 ns slow at global route | r06 | not yet extracted |
| core_clk and axi_clk insertion | at most 2.7 ns | 2.02 ns slow, 0.98 ns fast | r06 | estimated parasitics |
| core_clk and axi_clk skew | at most 0.6 ns | 0.424 ns slow, 0.271 ns fast | r06 | estimated parasitics |
| Lane capture skew, insertion | 0.5 ns, 2.7 ns | 0.093 ns, 1.35 ns | r06 | estimated parasitics |
| Lane data spread, edge slack | 0.5 ns, positive | not run on this netlist | none | open |
| Static IR drop | at most 3% per rail | not run | none | open |
| DRC, LVS | clean | not run | none | open |
| Mutants | 85% and 70% caught | 30 of 30, 19 of 20 | `--only mutants` | met |
| Coverage | 90% lines and branches | 99.32%, 98.97% | `--only coverage` | met |

Open items besides the unfinished stages:

- One mutant survives in control logic: the capture enable of the held marker address
  in `sae_timestamp`, inverted, loads the address on every edge but the capture edge.
  No output can see it, since the lane holds the address from the request toggle until
  the acknowledge returns and the core reads it only on the edge after the capture,
  but the proof needs that handshake across two clocks and does not finish. The
  mutants check passes its bars with it.
- In `shift` the setup of `core_rst_n` to the register file's flops misses by 0.18 ns
  after the tree (r06). The reset synchronizers are bypassed in that mode, so the pin
  drives about 6,000 reset pins, and its 11.0 ns bound counts from the mean clock
  arrival as well as from the pin.
- One read-data flop's clock pin has 0.330 ns of slew at the slow corner (r06), above
  sign-off's 150 ps at the typical corner.
- Nothing forces the clock trunks onto Metal5 and the spines onto TopMetal1 in routing.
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
rejecting a bad input. Stages can be run alone: `make place`, `make cts`,
`make global_route`, `make detail_route`, `make finish`, `make gds`, `make checks`.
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
