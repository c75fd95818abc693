#!/usr/bin/env python3
# ============================================================================
# shift_lib_setup.py  Liberty model with one lane setup raised
# ============================================================================
# Bad input for views_ports.py: copies a Liberty model with the setup of its
# first lane data input at the rising clock edge raised by 0.2 ns.
#   shift_lib_setup.py IN.lib OUT.lib
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r'\n    pin\("(lane_data\d\[\d+\])"\)', text)
if not pin:
    raise SystemExit("no lane data pin found")
arc = re.compile(r'(timing_type : setup_rising;.*?)values\("(-?[\d.]+)"\)(.*?)values\("(-?[\d.]+)"\)', re.S)
shifted = arc.search(text, pin.end())
if not shifted or text.find('\n    pin("', pin.end()) < shifted.start():
    raise SystemExit(f"{pin.group(1)} has no setup_rising arc")
rise = float(shifted.group(2)) + 0.2
fall = float(shifted.group(4)) + 0.2
text = (text[:shifted.start()]
        + f'{shifted.group(1)}values("{rise:.5f}"){shifted.group(3)}values("{fall:.5f}")'
        + text[shifted.end():])
open(sys.argv[2], "w").write(text)
print(pin.group(1))
