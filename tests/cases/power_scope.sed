# ============================================================================
# power_scope.sed  Bad activity recorded under another name of the block
# ============================================================================
s/^\( *\)(INSTANCE dut$/\1(INSTANCE u_dut/
