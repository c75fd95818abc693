# ============================================================================
# clocks_func.tcl  Functional clocks and uncertainty
# ============================================================================

# Core and bus clocks
set setup_uncertainty(core_clk) 0.261
set setup_uncertainty(axi_clk)  0.522
set hold_uncertainty            0.050
create_clock -name core_clk -period 8.695 -waveform {0.0 4.3475} [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty(core_clk) [get_clocks core_clk]
set_clock_uncertainty -hold  $hold_uncertainty            [get_clocks core_clk]

# axi_clk is core_clk divided by two at the chip's clock pad. It is a primary
# clock here, so both trees start at their own pins and paths between the two
# clocks are timed both ways, across the window of its edge at the pin.
create_clock -name axi_clk -period 17.39 -waveform {0.0 8.695} [get_ports axi_clk]
set_clock_uncertainty -setup $setup_uncertainty(axi_clk) [get_clocks axi_clk]
set_clock_uncertainty -hold  $hold_uncertainty           [get_clocks axi_clk]
source flow/constraints/axi_window.tcl

# Forwarded lane clocks
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 25.0 -waveform {0.0 12.5} [get_ports lane_clk$lane]
    set_clock_uncertainty -setup 0.750 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold  0.050 [get_clocks lane_clk$lane]
}
