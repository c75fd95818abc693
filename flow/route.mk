# ============================================================================
# route.mk  Settings of the repair on the global route
# ============================================================================
# Kept apart from config.mk, which every earlier stage reads, so that a
# change here reruns global and detailed routing alone.

# Longest wire (um) that repair on the global route leaves unbuffered. In run
# r11, within 40% margins on the estimate, two nets still went over their
# limits on the extraction: an sg13g2_nor2_1 driving 795 um to one flop (3.27 ns
# of slew against 2.51 at 1.23 times the capacitance) and an sg13g2_buf_1 whose
# eight loads spread over about 1,050 um (0.31 pF against 0.30). The estimate
# reads long wires short, so they are cut by length as well.
export ROUTE_MAX_WIRE_LENGTH ?= 500
