# ============================================================================
# register_groups_bad.sed  Workload run with one group of lane 2 missing
# ============================================================================
/^POWER_GROUP|platte_sae_tb\.dut\.u_lane2\.u_ring_rd\.u_power_window1|/d
