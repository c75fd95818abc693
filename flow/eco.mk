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
