#!/usr/bin/env python3
# ============================================================================
# register_groups.py  Register groups with load shares and flop counts
# ============================================================================

import argparse
import re
import subprocess
import sys

# Units by the scope of a group, first match, in data-flow order
UNITS = (
    ("lane receive", r"u_lane\d\.u_rx"),
    ("ring write", r"u_lane\d\.u_ring_wr(\.u_acknowledge_sync)?"),
    ("lane crossings", r"u_lane\d\.u_(pointer|request|ready)_sync"),
    ("lane slice", r"u_lane\d(\.u_clock_gate|\.u_lane_reset_sync)?"),
    ("ring read", r"u_lane\d\.u_ring_rd"),
    ("time stamper", r"u_lane\d\.u_timestamp"),
    ("DPLL", r"u_lane\d\.u_dpll"),
    ("Farrow", r"u_lane\d\.u_farrow"),
    ("output", r"u_out(\.u_gate)?"),
    ("time base", r"u_timebase(\.u_sync_in)?|u_core_reset_sync"),
    ("register file", r"u_regs(\.g_lane\[\d\]\.u_lane)?"),
    ("AXI slave", r"u_axi_slave(\.u_reset_sync|\.u_core_sync)?"),
)
LANE_DOMAIN = r"u_lane\d\.(u_rx|u_ring_wr|u_lane_reset_sync)\b.*"
GENERIC = ("synchronizer", "reset synchronizer", "clock gate")
GATE_ENABLES = {
    "u_laneN.u_clock_gate": "datapath_enable (enable | drain_count != 0)",
    "u_out.u_gate": "load (sample_valid of lane 0)",
}

# Yosys names a flop that drives an output port after the port.
ALIASES = {
    ("sae_sync", "q"): "stage2_reg",
    ("sae_farrow", "sample_valid"): "valid_stage",
    ("sae_axi_slave", "s_axi_rdata"): "read_data",
}

# Yosys writes some unpacked arrays as one vector named after their first
# element. Bit k of it belongs to element first + k / width.
FLATTENED = {
    ("sae_ring_rd", "window"): 32,
    ("sae_farrow", "mu"): 14,
}

SEQUENTIAL = r"sg13g2_(s?dfrbpq?|sdfbbp|dlhq|dlhrq?|dllrq?)_\d+"
THRESHOLD = 0.10


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not any(line.startswith("BENCH PASS") for line in lines):
        fail(f"{path}: the workload run did not end with BENCH PASS")
    figures = [line for line in lines if line.startswith("FIGURE ")]
    groups = []
    for line in lines:
        if not line.startswith("POWER_GROUP|"):
            continue
        # An enable may hold a bar itself, so it is what lies between the
        # first four fields and the last six.
        fields = line.split("|")
        if len(fields) < 11:
            fail(f"{path}: cannot parse {line!r}")
        path_name, name, registers = fields[1:4]
        enable = "|".join(fields[4:-6])
        clock, edges_kind = fields[-6:-4]
        try:
            width, edges, loads, changes = (int(value) for value in fields[-4:])
        except ValueError:
            fail(f"{path}: cannot parse {line!r}")
        if not path_name.startswith("platte_sae_tb.dut."):
            fail(f"{path}: group {name} lies outside the design, at {path_name}")
        scope = path_name[len("platte_sae_tb.dut."):].rsplit(".", 1)[0]
        groups.append(dict(scope=scope, name=name, registers=registers.split(), enable=enable, clock=clock,
                           edges_kind=edges_kind, width=width, edges=edges, loads=loads, changes=changes))
    if not groups:
        fail(f"{path}: no register group reported")
    return groups, figures


def read_netlist(path):
    """Flops of the synthesized netlist: list of (module type, scope, register name or None)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    flops = []
    modules = re.split(r"^module\s+", text, flags=re.M)[1:]
    if not modules:
        fail(f"{path}: no module found")
    for body in modules:
        header = re.match(r"(\\\S+|\w+)", body).group(1).lstrip("\\")
        kind, _, scope = header.partition("$")
        scope = scope[len("platte_sae."):] if scope.startswith("platte_sae.") else ""
        cells = re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S)
        inverted = {}
        for cell, name, pins in cells:
            if re.fullmatch(r"sg13g2_inv_\d+", cell):
                connections = dict(re.findall(r"\.(\w+)\(\s*\\?([^()]*?)\s*\)", pins))
                inverted[connections.get("A")] = connections.get("Y")
        for cell, name, pins in cells:
            if not re.fullmatch(SEQUENTIAL, cell):
                continue
            register = name.lstrip("\\").split("$")[0].strip()
            if re.fullmatch(r"_\d+_", register):
                # An unnamed flop takes the name of its output net, through
                # the inverter that follows a flop that resets to 1.
                output = dict(re.findall(r"\.(\w+)\(\s*\\?([^()]*?)\s*\)", pins)).get("Q")
                if output and re.fullmatch(r"_\d+_", output):
                    output = inverted.get(output)
                register = output if output and not re.fullmatch(r"_\d+_", output) else None
            flops.append((kind, scope, register, name.lstrip("\\").strip()))
    return flops


def split_name(register):
    base = register.split("[")[0]
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", register)]
    return base, indices


def assign(flop, specs):
    """Group key of one flop, or None. specs: (base, element or None) -> key."""
    kind, scope, register, _ = flop
    if register is None:
        return None
    base, indices = split_name(register)
    base = ALIASES.get((kind, base), base)
    if (scope, base, None) in specs:
        return specs[(scope, base, None)]
    if not indices:
        return None
    element = indices[0]
    if (kind, base) in FLATTENED and len(indices) == 2:
        element = indices[0] + indices[1] // FLATTENED[(kind, base)]
    return specs.get((scope, base, element))


def unit_of(scope):
    for unit, pattern in UNITS:
        if re.fullmatch(pattern, scope):
            return unit
    fail(f"no unit for the scope {scope}")


def rtl_commit():
    try:
        commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the RTL commit: {error}")
    if not commit:
        fail("git names no commit of rtl/")
    return commit + (", with uncommitted changes in rtl/ or tb/" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_log", help="log of the workload run with the groups bound")
    parser.add_argument("netlist", help="synthesized netlist, before scan")
    parser.add_argument("--run", help="flow run of the netlist, for the header")
    parser.add_argument("--workload", required=True, help="plusargs of the workload run, for the header")
    arguments = parser.parse_args()

    groups, figures = read_run(arguments.run_log)
    flops = read_netlist(arguments.netlist)

    # Group instances and the registers that they name
    specs = {}
    for index, group in enumerate(groups):
        group["unit"] = unit_of(group["scope"])
        group["flops"] = 0
        if group["clock"] == "own clock":
            group["clock"] = ("lane_clk" if re.fullmatch(LANE_DOMAIN, group["scope"]) else
                              "axi_clk" if group["unit"] == "AXI slave" else "core_clk")
        for register in group["registers"]:
            base, indices = split_name(register)
            key = (group["scope"], base, indices[0] if indices else None)
            if key in specs:
                fail(f"{register} in {group['scope']} is named by two groups")
            specs[key] = index

    left = []
    for flop in flops:
        index = assign(flop, specs)
        if index is None:
            left.append(flop)
        else:
            groups[index]["flops"] += 1
    for group in groups:
        if group["flops"] > group["width"]:
            fail(f"{group['name']} in {group['scope']} has {group['flops']} flops for {group['width']} bits")

    # The groups of one clock must have counted the same edges
    for clocks in (("core_clk", "datapath_clk", "output_clk"), ("axi_clk",)):
        counts = {group["edges"] for group in groups if group["clock"] in clocks}
        if len(counts) != 1:
            fail(f"the {clocks[0]} groups counted different numbers of edges: {sorted(counts)}")
        if clocks[0] == "core_clk":
            core_edges = counts.pop()

    # Lanes together
    rows = {}
    for group in groups:
        lane = re.search(r"u_lane(\d)|g_lane\[(\d)\]", group["scope"])
        scope = re.sub(r"u_lane\d", "u_laneN", re.sub(r"g_lane\[\d\]", "g_lane[N]", group["scope"]))
        name = group["name"]
        if name in GENERIC:
            name = f"{scope.rsplit('.', 1)[-1]} {name}"
        row = rows.setdefault((group["unit"], scope, name), dict(
            unit=group["unit"], name=name, enable=GATE_ENABLES.get(scope, group["enable"]),
            clock=group["clock"] + ("" if group["edges_kind"] == "rise" else f" {group['edges_kind']}"),
            width=group["width"], lanes=0, flops=0, edges=0, loads=0, changes=0, gate=not group["registers"]))
        if row["width"] != group["width"]:
            fail(f"{name} is {row['width']} bits in one lane and {group['width']} in another")
        row["lanes"] += 1 if lane else 0
        for field in ("flops", "edges", "loads", "changes"):
            row[field] += group[field]
    for row in rows.values():
        row["every"] = row["enable"].startswith("every")
        row["share"] = (row["changes"] if row["every"] else row["loads"]) / row["edges"]
        row["change_share"] = row["changes"] / row["edges"]

    order = [unit for unit, _ in UNITS]
    registers = sorted((row for row in rows.values() if not row["gate"]),
                       key=lambda row: (order.index(row["unit"]), -row["flops"], row["name"]))
    gates = sorted((row for row in rows.values() if row["gate"]), key=lambda row: order.index(row["unit"]))
    counted = sum(row["flops"] for row in registers)

    # Report
    print("# Register groups of the Platte-SAE RTL with their load enables, activity and flop counts.")
    print("# Generated by tests/power/register_groups.py (make register-groups), with the groups bound")
    print("# into the design by tests/power/sae_power_binds.sv.")
    print(f"# Activity: the run {arguments.workload} of the locked testbench on the RTL of")
    print(f"# commit {rtl_commit()}, simulated in Verilator, {core_edges} core_clk rising edges.")
    source = f"run {arguments.run}" if arguments.run else arguments.netlist
    print(f"# Flops: the synthesized netlist before scan of {source}, {len(flops)} flops,")
    print(f"# {counted} of them in the groups and {len(left)} left over.")
    for figure in figures:
        print(f"# Bench {figure}")
    print()
    print("Each group is one or more RTL registers that load together. Width is in RTL bits, per lane")
    print("and times four for the lane groups, and Flops counts the synthesized flops of all lanes. A group")
    print("with an enable loads on the share of its clock's edges at which the enable is true (basis")
    print("'enable'). A group without one loads at every edge, and its share is that of the edges at")
    print("which any bit changes (basis 'changes'). Idle is one less the share. Lane groups count both")
    print("lane_clk edges or the edge named, AXI groups axi_clk rising edges, and all others core_clk")
    print("rising edges. Groups on datapath_clk and output_clk sit behind the existing clock gates, whose")
    print("shares follow the table. The Farrow stages change at almost every edge because they compute")
    print("again from the held taps at every edge, although only 16 edges in 23 carry a beam (two beams")
    print("of each of the 8 sets).")
    print()
    span = max(len(row["enable"]) for row in rows.values()) + 2
    columns = (f"{'Group':<38}{'Unit':<15}{'Clock':<15}{'Width':>8}{'Flops':>7}  {'Enable':<{span}}"
               f"{'Share':>6}  {'Basis':<8}{'Idle':>6}{'Changes':>9}")
    print(columns)
    print("-" * len(columns))
    for row in registers:
        width = f"{row['width']} x 4" if row["lanes"] == 4 else f"{row['width']}"
        print(f"{row['name']:<38}{row['unit']:<15}{row['clock']:<15}{width:>8}{row['flops']:>7}  "
              f"{row['enable']:<{span}}{row['share']:>6.3f}  {'changes' if row['every'] else 'enable':<8}"
              f"{1.0 - row['share']:>6.3f}{row['change_share']:>9.3f}")
    print("-" * len(columns))
    print(f"{'total':<38}{'':<15}{'':<15}{'':>8}{counted:>7}")
    print()
    print("Existing clock gates, with the share of core_clk edges that each passes")
    print()
    print(f"{'Gate':<38}{'Unit':<15}{'Enable':<{span}}{'Share':>6}")
    for row in gates:
        print(f"{row['name']:<38}{row['unit']:<15}{row['enable']:<{span}}{row['loads'] / row['edges']:>6.3f}")
    print()
    print("Left over flops of the netlist, in no group")
    print()
    if left:
        for kind, scope, register, name in left:
            print(f"{scope or '(top)'}  {kind}  {name}")
    else:
        print("none")
    print()
    rare = [row for row in registers if not row["every"] and row["share"] < THRESHOLD]
    every = [row for row in registers if row["every"]]
    print(f"Groups whose enable is true on fewer than {THRESHOLD:.0%} of their edges: {len(rare)} groups, "
          f"{sum(row['flops'] for row in rare)} flops")
    print()
    for row in rare:
        print(f"  {row['name']:<38}{row['unit']:<15}{row['flops']:>6}")
    print()
    print(f"Groups without an enable, loaded at every edge: {len(every)} groups, "
          f"{sum(row['flops'] for row in every)} flops")
    print()
    for row in every:
        print(f"  {row['name']:<38}{row['unit']:<15}{row['flops']:>6}")

    # A flop in no group is listed above and still fails the table
    if left:
        fail(f"{len(left)} flops in no group, listed in the table")


if __name__ == "__main__":
    main()
