# Platte-SAE

Platte-SAE is the cross-board sample alignment engine of a four-board ultrasound
acquisition backplane chip, in IHP SG13G2 at 115 MHz. Four boards each send two
16-bit partial beams at 40 MSPS on a forwarded-clock lane. Each lane is written into
a ring of two 512 x 32 two-port SRAMs on its own clock, and on the core clock a
per-lane digital PLL steers a 40-bit phase accumulator that addresses the ring and
sets the phase of a Farrow resampler. All eight streams leave the block as one
aligned 128-bit set on the sync-pulse time base, one set per 2.875 core cycles. An
AXI4-Lite register file holds gains, offsets, timestamps and lock status.

![Placed layout](doc/layout_place.png)

The picture is the placed database of run r02b (macros in blue, cell density in
orange, pins at the edges), drawn by `flow/scripts/picture.py`.

## Status

The block is **not signed off**. The RTL, testbench, constraints and the flow through
detailed placement exist at full size. The clock trees, routing, GDS and the whole
sign-off run are not built yet, so no routed or sign-off figure exists. Every target
below that needs them is open.

The table gives each target of the specification against the measured result, with
the run and commit that gave it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 2.875 core cycles per set | see below | bench `+test=workload` | see below |
| Steering latency | at most 6 core cycles | see below | bench `+test=workload` | see below |
| Placed cells | about 32,000 (estimate), ceiling 64,000 | 58,398 at `FARROW_ORDER` 2 | r02b, 6d58a44 | over the estimate, under the ceiling |
| Utilization | 52% at the floorplan, at most 60% placed and final | 52.1% floorplan, 54.5% placed | r02b, 6d58a44 | met so far |
| core_clk setup, slow corner, OCV | positive slack | +0.001 ns placed, ideal clocks | r02b, 6d58a44 | placed only |
| Hold, slow and fast | positive slack | +0.051 ns fast, placed | r02b, 6d58a44 | placed only |
| Clock insertion and skew | 2.7 ns, 0.6 ns | no tree yet | none | open |
| Lane capture skew, spread, insertion | 0.5, 0.5, 2.7 ns, both edges | no tree yet | none | open |
| Static IR drop | at most 3% per rail | not run | none | open |
| DRC, LVS | clean | not run | none | open |

## Using it

The project needs these installed tools: the `signoff` command (the project's sign-off,
configured in `signoff/platte_sae.toml`), OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-check, `signoff run signoff/platte_sae.toml --only
lock,design,bench,mutants`, the flow through global placement with its checks (an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply stops it), the floorplan and scan check (`tests/check_floorplan.tcl`,
also shown failing on a flipped macro), and `signoff run --early` on the placed
database. `make place` runs the flow through detailed placement and `make picture`
draws the placed layout.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file, top `platte_sae` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model of the lane slice and its vector generator |
| `tests/` | CI script, floorplan check, generated vectors and bad inputs in `tests/cases/` |
| `flow/` | ORFS configuration, SDC for `func` and `shift`, the team's Tcl stages |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `runs/` | table and records of the flow runs |
