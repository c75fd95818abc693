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

The picture is the routed GDS of run r07 (macros in blue, Metal2 to TopMetal1 over
them), drawn by `flow/scripts/picture_routed.py`.

## Status

The block is **not signed off**. The whole flow, from synthesis through the clock
trees, routing and the GDS, ran once at full size (run r07), and the whole sign-off
ran once on it, in two parts at once. Every check passed except the ones below, DRC
and LVS among those that passed. The figures come from run r07
(`runs/r07_first_signoff.rst`), made from the RTL of commit 8e3299e and the scripts of
commit 4d32f98, with the sign-off configuration of commit 3e23f22. The RTL is not
frozen yet.

The table gives each target of the specification against the measured result.
Insertion and skew are measured from the port at each corner's delays, without the
OCV derate, by the project's clock and capture reports on the sign-off parasitics.

| Target | Specification | Measured (run r07) | State |
|---|---|---|---|
| Throughput | 2.875 core cycles per set | 2.8750 | met |
| Steering latency | at most 6 core cycles | 5 | met |
| Synthesized cells | about 32,000 (estimate); sign-off holds 1.5 x 64,000 | 58,416 synthesized, 64,717 in the final layout | over the estimate |
| Outline | die at most 4,070,000 um2 at 52% | 1,650.1 x 2,455.2 um, 4,051,373 um2, 52.08% | met |
| Utilization | at most 60% final | 55.84% | met |
| Setup, slow corner, OCV, both modes | positive | +0.509 ns func, +0.284 ns shift | met |
| Hold, slow and fast, both modes | positive | +0.267 ns slow, +0.059 ns fast | met |
| core_clk and axi_clk insertion | at most 2.7 ns | 2.314 ns slow, 1.156 ns fast | met |
| core_clk and axi_clk skew | at most 0.6 ns | 0.714 ns slow, 0.423 ns fast | **missed** |
| axi_clk against core_clk mean (design review R8) | within 0.1 ns | -0.164 ns slow, -0.146 ns fast | **missed** |
| Lane capture skew | at most 0.5 ns | 0.027 ns | met |
| Lane data spread | at most 0.5 ns | 0.287 ns | met |
| Lane insertion | at most 2.7 ns | 1.196 ns | met |
| Lane edge slack, both edges, both corners | positive | setup +3.003 ns, hold +3.622 ns | met |
| Static IR drop | at most 3% per rail | 0.04% on VDD and VSS | met |
| LVS | clean | pass | met |
| DRC | clean | pass (the kit's main rules; density not checked) | met |
| Mutants | 85% and 70% caught | 30 of 30, 19 of 20 | met |
| Coverage | 90% lines and branches | 99.32%, 98.97% | met |

What failed in run r07, each listed in `signoff/pending` unless it is now corrected:

- `crossings`: the raw `axi_rst_n` and `core_rst_n`, which gate the AXI ready outputs,
  also reach the data inputs of the slave's accept and request flops. This needs an
  RTL change in `sae_axi_slave`. Two further faults of this check were in the
  configuration and are corrected (`axi_clk` and `core_clk` declared related, the
  enable bits under their netlist name).
- `clocks`: one clock pin (`u_lane2/u_ring_rd/odd_word[0]`) has 159 ps of slew at the
  typical corner, against 150 ps.
- `electrical`: `A_ADDR[3]` of both lane 1 banks at 0.642 ns of slew against 0.595 ns,
  `B_DOUT[11]` of one bank and one repair buffer over their capacitance limits.
- `structure`: the constant response bit 0 and the unread address and protection
  inputs, which the specification allows; they are now listed with that reason and
  pass.
- The project's clock report: `core_clk_spine` was routed on Metal2 and Metal3 rather
  than TopMetal1, so the four stripe taps no longer arrive together and the skew of
  the two clocks and the match of `axi_clk` are missed.

Other open items:

- One mutant survives in control logic: the capture enable of the held marker address
  in `sae_timestamp`, inverted, loads the address on every edge but the capture edge.
  No output can see it, since the lane holds the address from the request toggle until
  the acknowledge returns and the core reads it only on the edge after the capture,
  but the proof needs that handshake across two clocks and does not finish. The
  mutants check passes its bars with it.
- The sign-off ran in two parts at once (function, and the rest), so the part
  without the bench reported its bench goals as not measured; the function part
  measured them within their goals. No single whole run (`make signoff`) has been made
  yet. DRC did not check density, because the flow adds no metal fill yet.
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
