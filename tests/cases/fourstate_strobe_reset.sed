# ============================================================================
# fourstate_strobe_reset.sed  Bad RTL whose reset leaves out_strobe unknown
# ============================================================================
s/out_strobe <= 1'b0;/out_strobe <= out_strobe;/
