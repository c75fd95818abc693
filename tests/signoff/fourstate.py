#!/usr/bin/env python3
# ============================================================================
# fourstate.py  Four-state simulation of the RTL and the netlist
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist, environment, fail

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--work", required=True)
parser.add_argument("--netlist", help="also run this gate-level netlist")
parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                    help="simulate FILE in place of the design file RTL")
parser.add_argument("--run-ns", type=int, default=16000)
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)
if os.path.exists(arguments.report):
    os.remove(arguments.report)
kit = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref")
sram = [os.path.join(kit, "sg13g2_sram", "verilog", name)
        for name in ("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v")]
cells = os.path.join(kit, "sg13g2_stdcell", "verilog")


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
    return open(os.path.join(arguments.work, log)).read().splitlines()


def simulate(name, sources, flush_cycles):
    binary = os.path.join(arguments.work, f"{name}.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", binary, *sources,
         os.path.join(HERE, "fourstate_tb.sv")], f"{name}_compile.log", 600)
    results = run(["vvp", "-n", binary, f"+flush_cycles={flush_cycles}", f"+run_ns={arguments.run_ns}"],
                  f"{name}.log", arguments.timeout)
    verdicts = [line for line in results if line.startswith("FOURSTATE ")]
    if not verdicts:
        fail(f"the {name} simulation printed no verdict, see {arguments.work}/{name}.log")
    for kind in ("SAMPLES", "STROBES", "OUT_DATA"):
        if not any(line.startswith(kind + " ") for line in results):
            fail(f"the {name} simulation printed no {kind} line")
    lines = [line for line in results if re.match(r"(SAMPLES|UNKNOWN|STROBES|STATUS|OUT_DATA|FOURSTATE) ", line)]
    return [f"{name}: {line}" for line in lines], verdicts[-1] == "FOURSTATE PASS"


# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# The RTL takes the kit's clock gate cell and SRAM models.
design = json.load(open(os.path.join(ROOT, "design.json")))
replacements = dict(item.split("=", 1) for item in arguments.replace)
rtl = [replacements.pop(path, os.path.join(ROOT, path)) for path in design["files"]]
if replacements:
    fail(f"no design file named {', '.join(replacements)}")
lines, passed = simulate("rtl", rtl + sram + [os.path.join(cells, "sg13g2_stdcell.v"),
                                              os.path.join(cells, "sg13g2_udp.v")], 0)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# In zero-delay simulation a flop behind more clock buffers samples after its
# neighbours have already moved, so the kit's sequential cells get a 50 ps
# clock-to-output delay in a copy of their models.
if arguments.netlist:
    netlist = Netlist(arguments.netlist, "platte_sae")
    chains, _ = netlist.chains()
    # Core cycles for the longest shift, as axi_clk and the lane clocks are slower
    slower = [1.0] * 4 + [2.0] + [25.0 / 8.695] * 4
    flush_cycles = int(max(len(members) * factor for members, factor in zip(chains, slower))) + 64
    models = open(os.path.join(cells, "sg13g2_stdcell.v")).read()
    delayed, count = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #0.05 (\1, ", models)
    if count < 10:
        fail(f"found only {count} flop outputs to delay in the kit's cell models")
    delayed_models = os.path.join(arguments.work, "sg13g2_stdcell_delayed.v")
    open(delayed_models, "w").write(delayed)
    more_lines, more_passed = simulate("netlist", [arguments.netlist, *sram, delayed_models,
                                                   os.path.join(cells, "sg13g2_udp.v")], flush_cycles)
    lines += more_lines
    passed = passed and more_passed
else:
    lines.append("netlist: not run, no netlist given")

lines.append(f"fourstate {'PASS' if passed else 'FAIL'}")
lines[:0] = ["Control outputs are judged at every core_clk falling edge from 2 ns after both resets fall,",
             "s_axi_bresp and s_axi_rresp while their valid is high, and scan_out in shift mode once every",
             "chain has been flushed. The SRAMs' unwritten words are unknown.", ""]
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
