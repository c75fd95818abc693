#!/usr/bin/env python3
# ============================================================================
# metal_eco_compare.py  Wiring and cells of the ECO against its base
# ============================================================================
# Both DEFs come from write_def. Every net that the change list leaves alone
# must keep its statement line for line, clock nets first among them, and
# every other section must be equal, but for the vias that the route added.
# The base DEF also lists the supply nets under NETS, with their pins one by
# one. A database read from DEF joins those pins by the wildcards of
# SPECIALNETS, so the supply nets are held by their special wiring, and
# their pin lists only as sets. The reader also reorders a group's members,
# which are held as a set.
#
#   metal_eco_compare.py BASE.def FINAL.def CLOCK_NETS CHANGED REPORT
import re
import sys

base_path, final_path, clock_path, changed_path, report_path = sys.argv[1:6]
lines = []
failures = []


def fail(text):
    failures.append(text)
    lines.append(f"FAIL: {text}")


def finish():
    lines.append("FAIL: metal ECO compare" if failures else "PASS: metal ECO compare")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-40:]))
    sys.exit(1 if failures else 0)


def sections(path):
    """The DEF as a list of (section name, header, statements by name, order, footer) and loose lines."""
    with open(path) as file:
        text = file.readlines()
    result = {}
    loose = []
    i = 0
    while i < len(text):
        line = text[i]
        match = re.match(r"^(VIAS|NONDEFAULTRULES|REGIONS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|GROUPS) (\d+) ;", line)
        if not match:
            loose.append(line)
            i += 1
            continue
        name = match.group(1)
        statements = {}
        order = []
        current = None
        i += 1
        while not text[i].startswith(f"END {name}"):
            start = re.match(r"^\s*- (\S+)", text[i])
            if current is None:
                if not start:
                    fail(f"{path}: line {i + 1} of {name} starts no statement")
                    finish()
                current = start.group(1)
                statements.setdefault(current, [])
                order.append(current)
            statements[current].append(text[i])
            if text[i].rstrip().endswith(";"):
                current = None
            i += 1
        result[name] = (statements, order)
        i += 1
    return result, loose


def connections(statement):
    text = " ".join(line.strip() for line in statement)
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


with open(clock_path) as file:
    clock_nets = {line.strip() for line in file if line.strip()}
with open(changed_path) as file:
    changed = {line.strip() for line in file if line.strip()}

base, base_loose = sections(base_path)
final, final_loose = sections(final_path)

# Header, rows and tracks
if base_loose != final_loose:
    differing = [a for a, b in zip(base_loose, final_loose) if a != b]
    fail(f"lines outside the sections differ, first: {differing[0].strip() if differing else 'count'}")

# Sections other than the nets
for name in sorted(set(base) | set(final)):
    if name in ("NETS", "SPECIALNETS"):
        continue
    if name not in base or name not in final:
        fail(f"section {name} is in one DEF alone")
        continue
    base_statements, base_order = base[name]
    final_statements, final_order = final[name]
    if name == "VIAS":
        for via in base_order:
            if final_statements.get(via) != base_statements[via]:
                fail(f"via {via} differs")
        added = [via for via in final_order if via not in base_statements]
        lines.append(f"vias: {len(base_order)} kept, {len(added)} added by the route")
        continue
    if name == "GROUPS":
        def same(a, b):
            return b is not None and sorted(" ".join(a).split()) == sorted(" ".join(b).split())
    else:
        def same(a, b):
            return a == b
    differing = [key for key in base_order if not same(base_statements[key], final_statements.get(key))]
    extra = [key for key in final_order if key not in base_statements]
    for key in differing[:20]:
        fail(f"{name} {key} differs")
    for key in extra[:20]:
        fail(f"{name} {key} is new")
    lines.append(f"{name.lower()}: {len(base_order)} compared, {len(differing)} differ, {len(extra)} new")

# Supply nets
base_special, base_special_order = base["SPECIALNETS"]
final_special, _ = final["SPECIALNETS"]
for name in base_special_order:
    if name not in final_special:
        fail(f"special net {name} is missing")
        continue
    if base_special[name][1:] != final_special[name][1:]:
        fail(f"special net {name}: wiring differs")
    if connections(base_special[name][:1]) != connections(final_special[name][:1]):
        fail(f"special net {name}: connections differ")
lines.append(f"special nets: {len(base_special_order)} compared")

# Signal nets
base_nets, base_order = base["NETS"]
final_nets, final_order = final["NETS"]
compared = 0
clock_compared = 0
supply = 0
for name in base_order:
    statement = base_nets[name]
    if name in changed:
        continue
    if name not in final_nets:
        if name in base_special and re.search(r"\+ USE (POWER|GROUND)", "".join(statement)):
            supply += 1
            continue
        fail(f"net {name} is missing")
        continue
    if final_nets[name] != statement:
        if name in clock_nets:
            fail(f"clock net {name}: wiring differs")
        else:
            fail(f"net {name}: wiring or pins differ")
    compared += 1
    clock_compared += name in clock_nets
for name in final_order:
    if name not in base_nets and name not in changed:
        fail(f"net {name} is new but not in the change")
if clock_compared != len(clock_nets - changed):
    fail(f"{clock_compared} of {len(clock_nets)} clock nets compared")
missing_clocks = sorted(clock_nets - set(base_nets))
for name in missing_clocks[:20]:
    fail(f"clock net {name} is not in the base DEF")
for name in sorted(changed & clock_nets):
    fail(f"clock net {name} is among the changed nets")
lines.append(f"nets: {compared} unchanged nets compared, {clock_compared} of them clock nets, "
             f"{len(changed)} changed, {supply} supply nets held by their special wiring")
finish()
