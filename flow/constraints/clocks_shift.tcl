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
set shift_setup      1.2
set hold_uncertainty 0.05
set_clock_uncertainty -setup $shift_setup      [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty [all_clocks]
array set setup_uncertainty [list core_clk $shift_setup axi_clk $shift_setup]
source flow/constraints/axi_window.tcl
