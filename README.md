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

The picture is the placed database of run r04b (macros in blue, cell density in
orange, pins at the edges), drawn by `flow/scripts/picture.py`.

## Status

The block is **not signed off**. The RTL, testbench, reference model, constraints for
both modes and the flow through detailed placement exist at full size, and CI runs them
at every landing. The clock trees, routing, GDS and the whole `signoff run` are not
built yet, so no routed or sign-off figure exists, and every target that needs them is
open. The placement figures come from run r04b (`runs/`), made from the RTL and scripts
of the commit that adds this table, and the testbench figures from
`signoff run --only lock,design,bench` on the same commit.

The table gives each target of the specification against the measured result, with the
run that gave it.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 2.875 core cycles per set | 2.8750 | bench `+test=workload` | met |
| Steering latency | at most 6 core cycles | 5 | bench `+test=workload`, STEER register | met |
| Placed cells | about 32,000 (estimate), ceiling 64,000 | 58,555 at `FARROW_ORDER` 2 (order 3: 81,587) | r04b, r01b | over the estimate, under the ceiling |
| Utilization | 52% at the floorplan, at most 60% placed and final | 52.1% floorplan, 54.6% placed | r04b | met so far |
| Setup, slow corner, OCV, all clocks | positive slack | core_clk +0.008 ns, axi_clk +0.142 ns, lanes +2.41 ns, placed, ideal clocks | r04b | placed only |
| Hold, slow and fast | positive slack | +0.053 ns at the fast corner, placed | r04b | placed only, slow-corner hold not judged |
| core_clk and axi_clk insertion and skew | 2.7 ns, 0.6 ns | no tree yet | none | open |
| Lane capture skew, data spread, insertion | 0.5, 0.5, 2.7 ns, both edges | no tree yet | none | open |
| Static IR drop | at most 3% per rail | not run | none | open |
| DRC, LVS | clean | not run | none | open |

Open items besides the unbuilt stages:

- Seven mutants survive the testbench (the mutants check passes its bars with them):
  three of the thirty drawn over all modules and four of the twenty in control logic,
  in `sae_dpll` (KI = 30 against KI = 31, an error exactly at SEEK_THRESHOLD),
  `sae_ring_rd` (one bit of the tap window), `sae_timestamp` (the held-marker pairing
  path and the capture enable of the held address) and `sae_regs` (the load enables of
  MARKER and SYNC_PHASE). Each still needs a better test.
- The placed cell count is 1.8 times the specification's estimate at the smallest
  accepted Farrow order. The 40-bit phase datapaths of the time stamper and loop filter
  and the register file's timestamps set most of it.
- After a read-guard failure the tap window is not invalidated, so a tap read inside the
  guard can stay in the window for up to `FARROW_ORDER` - 1 later sets. UNDERRUN is set
  in that case, and the specification says only that the failing set is zero.
- After a lane becomes live its read point is 512 samples behind the write pointer, so
  its samples are undefined until the ring has been written that far or the first pair
  seeks.
- Shift-mode hold is not repaired yet, and the crossings check, which needs the final
  netlist, has not run.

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
