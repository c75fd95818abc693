#!/usr/bin/env python3
# ============================================================================
# move_lef_pin.py  LEF abstract with one signal pin moved
# ============================================================================
# Bad input for views_check.py: copies a LEF abstract with every rectangle of
# its first signal pin moved 20 um along x, away from the pin's GDS label.
#   move_lef_pin.py IN.lef OUT.lef
import re
import sys

text = open(sys.argv[1]).read()
for block in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1[ \t]*$", text, re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", block.group(2)):
        continue
    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                   lambda m: "RECT %.3f %s %.3f %s" % (float(m.group(1)) + 20.0, m.group(2),
                                                      float(m.group(3)) + 20.0, m.group(4)),
                   block.group(0))
    text = text[:block.start()] + moved + text[block.end():]
    print(f"moved pin {block.group(1)}")
    break
else:
    raise SystemExit("no signal pin found")
open(sys.argv[2], "w").write(text)
