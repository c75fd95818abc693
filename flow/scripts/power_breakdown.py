#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Sign-off power by cell group and by unit
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

FIELDS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# A sum of the table may differ from the sign-off total by rounding alone.
TOLERANCE_MW = 0.005

CLOCK_TREE = "clock-tree buffers and inverters"
PHYSICAL = "fill, decap and antenna cells"

# Cell groups by master name. Clock-tree cells are found in the netlist
# and take precedence over these patterns.
GROUPS = (
    ("scan flip-flops", r"sg13g2_sdfrbpq_\d+"),
    ("other flip-flops and latches", r"sg13g2_(dfrbpq?|sdfrbp|sdfbbp|dlhq|dlhrq?|dllrq?)_\d+"),
    ("clock gates", r"sg13g2_s?lgcp_\d+"),
    ("SRAM macros", r"RM_IHPSG13_\w+"),
    (PHYSICAL, r"sg13g2_(fill|decap)_\d+|sg13g2_antennanp"),
    ("logic", r"sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|buf|dlygate4sd[123]|ebufn|einvn|inv|mux[24]|nand[234]b?"
              r"|nor[234]b?|o21ai|or[234]|sighold|tiehi|tielo|xnor2|xor2)(_\d+)?"),
)
ORDER = ("scan flip-flops", "other flip-flops and latches", CLOCK_TREE, "clock gates", "SRAM macros", "logic",
         PHYSICAL)

# Cells that carry a clock onwards, with their clock input and output pins
CLOCK_CARRIERS = (
    (r"sg13g2_(buf|dlygate4sd[123])_\d+", "A", "X"),
    (r"sg13g2_inv_\d+", "A", "Y"),
    (r"sg13g2_s?lgcp_\d+", "CLK", "GCLK"),
)
CLOCK_SINKS = (
    (r"sg13g2_(sdfrbpq|sdfrbp|sdfbbp|dfrbpq?)_\d+", "CLK"),
    (r"RM_IHPSG13_\w+", r"[AB]_CLK"),
)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "B_DOUT", "L_HI", "L_LO", "Z"}

# Units by the hierarchy of the instance name, first match. Clock-tree cells
# are named after the nets they drive and are taken out before this map.
UNITS = (
    ("Farrow resamplers", r"u_lane\d/u_farrow/"),
    ("ring read side", r"u_lane\d/(u_ring_rd|u_pointer_sync)/"),
    ("rings (SRAM macros and ties)", r"u_lane\d/u_ring/"),
    ("time stampers", r"u_lane\d/u_timestamp/"),
    ("DPLLs", r"u_lane\d/u_dpll/"),
    ("lane receive and write side", r"u_lane\d/(u_rx|u_ring_wr|u_lane_reset_sync)/"),
    ("lane control and crossings", r"u_lane\d/"),
    ("register file", r"u_regs/"),
    ("output register", r"u_out/"),
    ("time base and core reset", r"u_(timebase|core_reset_sync)/"),
    ("AXI slave", r"u_axi_slave/"),
    ("top-level repair, hold and port buffers", r"[^/]+$"),
)


def fail(errors):
    for error in errors:
        print(f"FAIL: {error}", file=sys.stderr)
    sys.exit(1)


def read_table(path, errors):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail([f"cannot read {path}: {error}"])
    if not lines or tuple(lines[0].split("\t")) != FIELDS:
        fail([f"{path}: the first line is not the header {' '.join(FIELDS)}"])
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            errors.append(f"{path}:{number}: {len(fields)} fields, not {len(FIELDS)}: {line!r}")
            continue
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            errors.append(f"{path}:{number}: a power field is not a number: {line!r}")
            continue
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            errors.append(f"{path}:{number}: total {total:.6g} mW is not the sum of its parts")
            continue
        rows.append((fields[0], fields[1], internal, switching, leakage, total))
    return rows


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    try:
        text = open(path).read()
    except OSError as error:
        fail([f"cannot read {path}: {error}"])
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        fail([f"{path}: {len(modules)} modules, the breakdown needs the flat final netlist"])
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for found in statement.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail([f"{path}: no cell instances found"])
    return instances


def trace_clock_tree(instances, clock_ports, errors):
    """Clock-tree cells reached from the clock ports: instance -> branch,
    which names the clock port and the clock gate above the cell, if any."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append((name, cell, pin))

    tree = {}
    gates = set()
    nets = [(port, port) for port in clock_ports]
    while nets:
        net, branch = nets.pop()
        for name, cell, pin in loads[net]:
            carrier = next(((clock_in, clock_out) for pattern, clock_in, clock_out in CLOCK_CARRIERS
                            if re.fullmatch(pattern, cell)), None)
            if carrier and pin == carrier[0]:
                if name in tree or name in gates:
                    continue
                output = instances[name][1].get(carrier[1])
                if carrier[1] == "GCLK":
                    # The tree builder's copies of a gate keep its hierarchy
                    gates.add(name)
                    below = f"{branch.split()[0]} below {name.rsplit('/', 1)[0]}"
                else:
                    tree[name] = branch
                    below = branch
                if output:
                    nets.append((output, below))
                continue
            if any(re.fullmatch(pattern, cell) and re.fullmatch(sink, pin) for pattern, sink in CLOCK_SINKS):
                continue
            # A gate's enable or a flop's data pin on a clock net has no rule here
            errors.append(f"clock net {net} of {branch} reaches pin {pin} of {name} ({cell})")
    return tree


def number(value, places, width):
    # round first, so that a sum of tiny negative terms prints as 0
    return f"{round(value, places) + 0.0:>{width}.{places}f}"


def share(value, total):
    return f"{100.0 * value / total:5.1f}%" if total else "    -"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="sign-off instance table, power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist of the same database")
    parser.add_argument("--report", required=True, help="sign-off report.json holding the power total")
    parser.add_argument("--design", default="design.json", help="design description naming the clock ports")
    parser.add_argument("--run", help="name of the sign-off run, for the header")
    arguments = parser.parse_args()

    errors = []
    rows = read_table(arguments.instances, errors)

    try:
        clocks = [clock["port"] for clock in json.load(open(arguments.design))["clocks"]]
        report = json.load(open(arguments.report))
        signoff_total = float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail([f"cannot read the clock ports or the sign-off power total: {error!r}"])

    instances = read_netlist(arguments.netlist)
    missing = [port for port in clocks if not any(port in pins.values() for _, pins in instances.values())]
    if missing:
        errors.append(f"clock ports {' '.join(missing)} drive nothing in {arguments.netlist}")
    tree = trace_clock_tree(instances, clocks, errors)

    # Cell groups
    by_group = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_branch = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    listed = set()
    for instance, cell, internal, switching, leakage, total in rows:
        listed.add(instance)
        if instance in tree:
            if instances[instance][0] != cell:
                errors.append(f"{instance} is {cell} in the table and {instances[instance][0]} in the netlist")
            group = CLOCK_TREE
            entry = by_branch[tree[instance]]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += total
        else:
            group = next((name for name, pattern in GROUPS if re.fullmatch(pattern, cell)), None)
            if group is None:
                errors.append(f"cannot classify {instance}: cell {cell} is in no group")
                continue
        entry = by_group[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total

        if group in (CLOCK_TREE, PHYSICAL):
            unit = group
        else:
            unit = next(name for name, pattern in UNITS if re.match(pattern, instance))
        entry = by_unit[unit]
        entry[0] += 1
        entry[1 if group in ORDER[:2] else 2] += total
        entry[3] += total

    # The table and the netlist must describe one database
    unlisted = sorted(name for name in instances if name not in listed)
    if unlisted:
        errors.append(f"{len(unlisted)} netlist instances are not in the table, first {unlisted[0]}")

    table_total = sum(entry[4] for entry in by_group.values())
    if abs(table_total - signoff_total) > TOLERANCE_MW:
        errors.append(f"the table sums to {table_total:.4f} mW, the sign-off total is {signoff_total:.4f} mW")
    if errors:
        fail(errors)

    # Report
    table_name = "/".join(arguments.instances.split("/")[-3:])
    netlist_name = "/".join(arguments.netlist.split("/")[-2:])
    if arguments.run:
        print(f"# Generated by flow/scripts/power_breakdown.py from the instance table of run {arguments.run}")
        print(f"# ({table_name} of its sign-off run, with the netlist {netlist_name} of its flow).")
    else:
        print(f"# Generated by flow/scripts/power_breakdown.py from the instance table {arguments.instances}")
        print(f"# with the netlist {arguments.netlist}.")
    print(f"# Sign-off total {signoff_total:.2f} mW, sum of the table {table_total:.2f} mW, {len(rows)} instances.")
    print("# All figures in mW.")
    print()
    print("By cell group")
    print()
    print("Clock-tree cells are the buffers, delay cells and inverters reached from a clock port through")
    print("buffer, inverter and clock gate pins in the final netlist. Their names follow the nets that")
    print("they drive, not the units, so they are counted apart.")
    print()
    print(f"{'Group':<34}{'Cells':>8}{'Internal':>11}{'Switching':>11}{'Leakage':>10}{'Total':>10}{'Share':>8}")
    for group in ORDER:
        count, internal, switching, leakage, total = by_group[group]
        print(f"{group:<34}{count:>8}{number(internal, 3, 11)}{number(switching, 3, 11)}{number(leakage, 4, 10)}"
              f"{number(total, 3, 10)}{share(total, table_total):>8}")
    sums = [sum(entry[index] for entry in by_group.values()) for index in range(5)]
    print(f"{'total':<34}{sums[0]:>8}{number(sums[1], 3, 11)}{number(sums[2], 3, 11)}{number(sums[3], 4, 10)}"
          f"{number(sums[4], 3, 10)}{share(sums[4], table_total):>8}")
    print()
    print("Clock-tree cells by clock and clock gate above them")
    print()
    print(f"{'Branch':<34}{'Cells':>8}{'Internal':>11}{'Switching':>11}{'Total':>10}{'Share':>8}")
    for branch in sorted(by_branch, key=lambda name: (clocks.index(name.split()[0]), name)):
        count, internal, switching, total = by_branch[branch]
        print(f"{branch:<34}{count:>8}{number(internal, 3, 11)}{number(switching, 3, 11)}{number(total, 3, 10)}"
              f"{share(total, table_total):>8}")
    print()
    print("By unit, four lanes together")
    print()
    print(f"{'Unit':<42}{'Cells':>8}{'Flops':>10}{'Other':>10}{'Total':>10}{'Share':>8}")
    for unit in [name for name, _ in UNITS] + [CLOCK_TREE, PHYSICAL]:
        count, flops, other, total = by_unit[unit]
        print(f"{unit:<42}{count:>8}{number(flops, 3, 10)}{number(other, 3, 10)}{number(total, 3, 10)}"
              f"{share(total, table_total):>8}")
    sums = [sum(entry[index] for entry in by_unit.values()) for index in range(4)]
    print(f"{'total':<42}{sums[0]:>8}{number(sums[1], 3, 10)}{number(sums[2], 3, 10)}{number(sums[3], 3, 10)}"
          f"{share(sums[3], table_total):>8}")


if __name__ == "__main__":
    main()
