#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import CHAIN_CLOCKS, Netlist, environment, fail

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)
if os.path.exists(arguments.report):
    os.remove(arguments.report)
lines = []


def report(line):
    print(line)
    lines.append(line)


# ----------------------------------------------------------------------------
# Chains traced in the netlist
# ----------------------------------------------------------------------------
netlist = Netlist(arguments.netlist, "platte_sae")
chains, position = netlist.chains()
lengths = [len(members) for members in chains]
for chain, length in enumerate(lengths):
    report(f"chain {chain}  {CHAIN_CLOCKS[chain]:10s} {length:5d} flops")

# Lane enable flops of the register file
enables = []
for lane in range(4):
    net, driver = netlist.source(f"enable[{lane}]")
    if driver is None or driver[0] not in position:
        fail(f"enable[{lane}] is not driven by a scan flop")
    chain, place = position[driver[0]]
    if chain > 4:
        fail(f"enable[{lane}] flop {driver[0]} is in lane chain {chain}")
    enables.append((chain, place))
    report(f"enable[{lane}]  {driver[0]} at position {place} of chain {chain}")

with open(os.path.join(arguments.work, "chains.svh"), "w") as header:
    header.write("localparam int CHAINS = 9;\n")
    header.write(f"localparam int LENGTH [9] = '{{{', '.join(map(str, lengths))}}};\n")
    header.write(f"localparam int ENABLE_CHAIN [4] = '{{{', '.join(str(chain) for chain, _ in enables)}}};\n")
    header.write(f"localparam int ENABLE_POSITION [4] = '{{{', '.join(str(place) for _, place in enables)}}};\n")
    header.write(f"localparam int LONGEST = {max(lengths)};\n")
    header.write(f"localparam int LONGEST_LANE = {max(lengths[5:])};\n")
    header.write(f"localparam int LATEST_ENABLE = {max(place for _, place in enables)};\n")

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Yosys builds the standard cells' models from their Liberty functions. The
# SRAMs are not in a chain and take the kit's functional model.
platform = os.path.join(environment("FLOW_HOME"), "platforms", "ihp-sg13g2")
sram = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
cells = os.path.join(arguments.work, "cells.v")


def run(command, log, timeout):
    try:
        with open(os.path.join(arguments.work, log), "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {arguments.work}/{log}")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    if result.returncode:
        fail(f"{command[0]} exited with {result.returncode}, see {arguments.work}/{log}")


run(["yosys", "-q", "-p",
     f"read_liberty -ignore_miss_func {platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr {cells}"],
    "yosys.log", 300)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
binary = os.path.join(arguments.work, "obj", "Vscan_shift_tb")
run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
     "--top-module", "scan_shift_tb", "-Mdir", os.path.join(arguments.work, "obj"),
     "-j", str(arguments.threads), "--build-jobs", str(arguments.threads), "-DFUNCTIONAL",
     f"+incdir+{arguments.work}", cells, os.path.join(HERE, "sg13g2_slgcp_1.v"),
     os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
     os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
     arguments.netlist, os.path.join(HERE, "scan_shift_tb.sv")],
    "verilator.log", arguments.timeout)
run([binary], "simulation.log", arguments.timeout)

results = open(os.path.join(arguments.work, "simulation.log")).read().splitlines()
verdict = [line for line in results if line.startswith("SCAN SHIFT ")]
if not verdict:
    fail(f"the simulation printed no verdict, see {arguments.work}/simulation.log")
expected = {"FLUSH": 9, "ENABLE": 4, "LANE": 4}
for kind, count in expected.items():
    found = [line for line in results if line.startswith(kind + " ")]
    if len(found) != count:
        fail(f"the simulation printed {len(found)} {kind} lines, not {count}")
    for line in found:
        report(line)
report(verdict[-1])

os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as output:
    output.write(f"Scan shift of {arguments.netlist}\n\n" + "\n".join(lines) + "\n")
sys.exit(0 if verdict[-1] == "SCAN SHIFT PASS" else 1)
