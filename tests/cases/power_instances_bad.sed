# ============================================================================
# power_instances_bad.sed  Bad sign-off instance table for power_breakdown.py
# ============================================================================
# first scan flop on a master that is not in the kit
0,/\tsg13g2_sdfrbpq_1\t/s/\tsg13g2_sdfrbpq_1\t/\tsg13g2_sdfrtpq_1\t/
# a line cut after its leakage
3s/\t[^\t]*$//
# one SRAM macro left out, about 1 mW
/^u_lane0\/u_ring\/u_even\/u_macro\t/d
