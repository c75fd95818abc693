# ============================================================================
# clocks_shift.tcl  Scan shift clocks and uncertainty
# ============================================================================

# Core and bus clocks
create_clock -name core_clk -period 40.0 -waveform {0.0 20.0} [get_ports core_clk]
create_clock -name axi_clk  -period 40.0 -waveform {0.0 20.0} [get_ports axi_clk]

# Lane clocks
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 40.0 -waveform {0.0 20.0} [get_ports lane_clk$lane]
}

# Uncertainty
set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
