# ============================================================================
# eco.mk  Settings of the electrical ECO on the routed database
# ============================================================================
# They are kept apart from config.mk, which every earlier stage reads, so
# that a change here reruns the ECO alone.

# Capacitance scale on the extracted parasitics when the misses are found:
# sign-off's 1.12 at the slow corner, and 10% more
export ECO_CAP_SCALE ?= 1.23

# Hold endpoints below ECO_HOLD_MARGIN (ns) at the fast corner, with the
# capacitance at sign-off's minimum-RC scale, get a delay cell, if their setup
# slack at the slow corner is at least ECO_HOLD_SETUP_ROOM (ns)
export ECO_HOLD_MARGIN     ?= 0.02
export ECO_HOLD_SCALE      ?= 0.88
export ECO_HOLD_CELL       ?= sg13g2_dlygate4sd1_1
export ECO_HOLD_SETUP_ROOM ?= 1.0

# Setup endpoints below ECO_SETUP_MARGIN (ns) at the slow corner, with the
# capacitance at sign-off's maximum-RC scale, have the slowest stage of their
# worst path split as for an electrical miss. The margin is the 0.2 ns target
# on setup, with 0.05 ns for the gap between this extraction and sign-off's.
export ECO_SETUP_MARGIN ?= 0.25
export ECO_SETUP_SCALE  ?= 1.12

# Loads of a net with a miss that lie farther (um) from its driver move to
# a buffer placed at the driver
export ECO_REACH ?= 100.0
export ECO_BUF   ?= sg13g2_buf_8

# Nets routed again from nothing, for a rule that sign-off's deck finds and
# the router does not. Run r14 routed u_lane1/u_farrow/_2928_ again for the
# notch below, and the router left axi_clk_spine, beside it, open (the ECO's
# connectivity check stopped the stage), so the notch is patched instead.
export ECO_REROUTE_NETS ?=

# Metal patches: net, layer, x1 y1 x2 y2 (um), six words each. Release 1.0's
# layout (run r15) carried one, for an M2.b notch that its sign-off deck found
# and the router did not. The gated netlist is placed and routed afresh, so
# that patch no longer applies, and none is needed until a deck finds one.
export ECO_PATCHES ?=
