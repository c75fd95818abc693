#!/usr/bin/env python3
# ============================================================================
# metal_eco_splice.py  Changed nets' new wiring into the patched DEF
# ============================================================================
# Copies each changed net's statement, pins and wiring, from the routing
# session's DEF into the patched DEF, and nothing else. A pin that the route
# added must be a spare diode named in diodes.txt. Vias that the router
# defined are added to the VIAS section.
#
#   metal_eco_splice.py PATCHED.def ROUTED.def TOUCHED DIODES OUT.def
import re
import sys

patched_path, routed_path, touched_path, diodes_path, out_path = sys.argv[1:6]


def stop(text):
    sys.exit(f"metal_eco_splice.py: {text}")


def read_section(lines, name):
    """Returns the first and last line index of a section and its statements by name."""
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        stop(f"no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        stop(f"{name} section has no end")
    statements = {}
    order = []
    current = None
    for i in range(start + 1, end):
        line = lines[i]
        match = re.match(r"^\s*- (\S+)", line)
        if current is None:
            if not match:
                stop(f"line {i + 1} of the {name} section starts no statement: {line.rstrip()}")
            current = match.group(1)
            if current in statements:
                stop(f"{name} {current} is listed twice")
            statements[current] = []
            order.append(current)
        statements[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        stop(f"{name} {current} has no closing semicolon")
    return start, end, statements, order


def pins(statement):
    """The ( instance pin ) pairs of a net statement, up to its first option."""
    text = " ".join(line.strip() for line in statement)
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


with open(patched_path) as file:
    patched = file.readlines()
with open(routed_path) as file:
    routed = file.readlines()
with open(touched_path) as file:
    touched = [line.strip() for line in file if line.strip()]
with open(diodes_path) as file:
    diodes = {}
    for line in file:
        if line.strip():
            net, diode = line.split()
            diodes.setdefault(net, set()).add(diode)

net_start, net_end, patched_nets, net_order = read_section(patched, "NETS")
_, _, routed_nets, _ = read_section(routed, "NETS")

replaced = {}
for name in touched:
    key = name
    if key not in patched_nets:
        stop(f"changed net {name} is not in the patched DEF")
    if key not in routed_nets:
        stop(f"changed net {name} is not in the routed DEF")
    old = patched_nets[key]
    new = routed_nets[key]
    if any("+ ROUTED" in line or re.match(r"^\s*NEW ", line) for line in old):
        stop(f"changed net {name} has wiring in the patched DEF")
    if not any("+ ROUTED" in line for line in new):
        stop(f"changed net {name} has no wiring in the routed DEF")
    added = pins(new) - pins(old)
    removed = pins(old) - pins(new)
    if removed:
        stop(f"changed net {name} lost pins in the route: {sorted(removed)}")
    for instance, pin in sorted(added):
        if instance not in diodes.get(name, set()):
            stop(f"changed net {name} gained pin {instance} {pin}, which is no spare diode of diodes.txt")
    replaced[key] = new

# Vias of the route
via_lines = []
via_start, via_end, patched_vias, _ = read_section(patched, "VIAS")
_, _, routed_vias, routed_via_order = read_section(routed, "VIAS")
for name in routed_via_order:
    if name in patched_vias:
        if patched_vias[name] != routed_vias[name]:
            stop(f"via {name} differs between the patched and the routed DEF")
        continue
    via_lines.extend(routed_vias[name])

output = patched[:via_start]
count = len(patched_vias) + sum(1 for name in routed_via_order if name not in patched_vias)
output.append(f"VIAS {count} ;\n")
output.extend(patched[via_start + 1:via_end])
output.extend(via_lines)
output.extend(patched[via_end:net_start + 1])
for name in net_order:
    output.extend(replaced.get(name, patched_nets[name]))
output.extend(patched[net_end:])

with open(out_path, "w") as file:
    file.writelines(output)
print(f"metal_eco_splice.py: {len(replaced)} nets spliced, {len(via_lines) and count - len(patched_vias)} vias added")
