# ============================================================================
# integrator_low_at_ki31.sed  Bad RTL whose low-limit flag loads at KI 31
# ============================================================================
s/end else if (ki != 5'd31) begin$/end else begin/
s/^\( *\)integral_raw    <= integral_next;/\1if (ki != 5'd31) integral_raw <= integral_next;/
s/^\( *\)integrator_high <= ~integral_next/\1if (ki != 5'd31) integrator_high <= ~integral_next/
