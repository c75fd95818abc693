#!/usr/bin/env python3
# ============================================================================
# scan_lane_reset.py  Netlist whose lane 0 reset follows the enable bit
# ============================================================================

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))

from netlist import Netlist, fail

source, target = sys.argv[1:3]
netlist = Netlist(source, "platte_sae")
enable, driver = netlist.source("enable[0]")
if driver is None:
    fail("enable[0] has no driver")

# The capture flops of lane 0 take the enable bit as their reset, as if
# test_mode did not mask it out of the lane reset.
text = open(source).read()
pattern = re.compile(r"(\\u_lane0/u_rx/\S+\s*\((?:[^;])*?\.RESET_B\()([^()]*)(\))", re.S)
text, count = pattern.subn(lambda match: match.group(1) + "\\" + enable + " " + match.group(3), text)
if count == 0:
    fail("no lane 0 capture flop with a reset found")
open(target, "w").write(text)
print(f"{count} lane 0 capture flops reset by {enable}")
