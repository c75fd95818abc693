#!/usr/bin/env python3
# ============================================================================
# eco_moved_clock_wire.py  Bad final DEF with one clock wire moved
# ============================================================================
# Moves the first straight segment of the first clock net in the DEF by one
# track (0.42 um up or 0.48 um right) and prints that net's name.
#
#   eco_moved_clock_wire.py FINAL.def CLOCK_NETS OUT.def
import re
import sys

def_path, clock_path, out_path = sys.argv[1:4]
with open(clock_path) as file:
    clock_nets = {line.strip() for line in file if line.strip()}
with open(def_path) as file:
    lines = file.readlines()

segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+ \( )(\d+) (\d+) (\) \( )(\d+|\*) (\d+|\*)( \).*)$", re.S)
in_nets = False
net = None
for i, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
        continue
    if not in_nets:
        continue
    start = re.match(r"^\s*- (\S+)", line)
    if start:
        net = start.group(1)
    if net not in clock_nets:
        continue
    match = segment.match(line)
    if not match:
        continue
    head, x1, y1, middle, x2, y2, tail = match.groups()
    # A horizontal segment moves up one track, a vertical one right
    if y2 == "*":
        line = f"{head}{x1} {int(y1) + 420} {middle}{x2} *{tail}"
    elif x2 == "*":
        line = f"{head}{int(x1) + 480} {y1} {middle}* {y2}{tail}"
    else:
        continue
    lines[i] = line
    print(net)
    break
else:
    sys.exit("eco_moved_clock_wire.py: no clock net with a straight segment")

with open(out_path, "w") as file:
    file.writelines(lines)
