# ============================================================================
# eco.mk  Settings of the electrical ECO on the routed database
# ============================================================================
# They are kept apart from config.mk, which every earlier stage reads, so
# that a change here reruns the ECO alone.

# Capacitance scale on the extracted parasitics when the misses are found:
# sign-off's 1.12 at the slow corner, and 10% more
export ECO_CAP_SCALE ?= 1.23

# Loads of a net with a miss that lie farther (um) from its driver move to
# a buffer placed at the driver
export ECO_REACH ?= 100.0
export ECO_BUF   ?= sg13g2_buf_8

# Nets routed again from nothing, for a rule that sign-off's deck finds and
# the router does not. Run r14 routed u_lane1/u_farrow/_2928_ again for the
# notch below, and the router left axi_clk_spine, beside it, open (the ECO's
# connectivity check stopped the stage), so the notch is patched instead.
export ECO_REROUTE_NETS ?=

# Metal patches: net, layer, x1 y1 x2 y2 (um), six words each. Run r13's
# sign-off deck found M2.b (Metal2 space or notch, 0.21 um) at (1360.80,
# 2282.40), between two corners of u_lane1/u_farrow/_2928_'s own Metal2,
# 0.2099 um apart, where its wiring jogs by 5 and 15 nm; the router counted no
# violation. The patch squares that stretch of the net's Metal2 off, from its
# wire at y = 2281.96 up to its Via2, and no other net's Metal2 lies within
# 0.5 um of it (read from r13's GDS).
export ECO_PATCHES ?= u_lane1/u_farrow/_2928_ Metal2 1360.690 2281.960 1360.915 2282.715
