# ============================================================================
# ports.tcl  Port budgets by interface
# ============================================================================

source /opt/signoff/sdc.tcl

# Lane receivers
# Lane data is valid from 4.0 ns before to 4.0 ns after every edge, so each edge
# launches with 4.0 ns minimum and 8.5 ns maximum. The budget counts from the pin.
foreach lane {0 1 2 3} {
    if {$lanes_from_pin} {
        set lane_outside [list -clock lane_clk$lane]
    } else {
        set lane_outside [at_mean_arrival lane_clk$lane]
    }
    set lane_inputs [get_ports [list lane_data${lane}[*] lane_marker$lane]]
    set_input_delay {*}$lane_outside -min 4.0 $lane_inputs
    set_input_delay {*}$lane_outside -max 8.5 $lane_inputs
    set_input_delay {*}$lane_outside -clock_fall -add_delay -min 4.0 $lane_inputs
    set_input_delay {*}$lane_outside -clock_fall -add_delay -max 8.5 $lane_inputs
}

# Aligned output
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_data[*] out_strobe}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {out_data[*] out_strobe}]

# AXI4-Lite slave
# axi_rst_n comes from the bus master with the budget of the AXI inputs, which
# also times its gate to the ready and valid outputs.
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs  [get_ports -filter "direction == input"  {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs
set_input_delay  {*}$axi_outside -max 7.0 $axi_inputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
set_output_delay {*}$axi_outside -max 7.0 $axi_outputs

# core_rst_n closes the AXI ready outputs through a gate, across the die from
# its south pin to the north pins. It comes from the chip's reset synchronizer
# on the core_clk edges that axi_clk is divided from, and is given 3.0 ns of
# axi_clk's cycle.
set_input_delay  {*}$axi_outside -min 0.0 [get_ports core_rst_n]
set_input_delay  {*}$axi_outside -max 3.0 [get_ports core_rst_n]

# Scan chains
# Each chain has one clock. In shift mode the tester gets 40% of the 40 ns
# period on each side of the block. In functional mode the scan ports carry
# nothing, and 20% of the chain's period keeps them timed without binding.
set chain_clocks {core_clk core_clk core_clk core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
for {set chain 0} {$chain < 9} {incr chain} {
    set clock  [lindex $chain_clocks $chain]
    set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
    set scan_outside [at_mean_arrival $clock]
    set_input_delay  {*}$scan_outside -min 0.0     [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$scan_outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_outside -min 0.0     [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_outside -max $budget [get_ports "scan_out\[$chain\]"]
}

# Asynchronous inputs
# sync_in has no clock outside the block. It takes a zero input delay on
# core_clk, so that its paths are timed at all.
set_input_delay -clock core_clk 0.0 [get_ports sync_in]
set register_inputs [concat [all_registers -data_pins] [all_registers -async_pins]]

# Into registers, 8.0 ns from the pin replaces the clock's period, as these inputs have no phase to it
set_max_delay 8.0 -ignore_clock_latency -from [get_ports sync_in] -to $register_inputs
# No hold check into registers, because each synchronizer takes any arrival
set_false_path -hold -from [get_ports sync_in] -to $register_inputs

# The resets into registers: their time outside plus the same 8.0 ns from the
# pin. Their input delays count from axi_clk's edge at its source, so its
# source latency is part of the time outside.
set_max_delay [expr {7.0 + $axi_window_middle + 8.0}] -ignore_clock_latency -from [get_ports axi_rst_n] -to $register_inputs
set_max_delay [expr {3.0 + $axi_window_middle + 8.0}] -ignore_clock_latency -from [get_ports core_rst_n] -to $register_inputs
# No hold check into registers, because each reset synchronizer takes any arrival
set_false_path -hold -from [get_ports {axi_rst_n core_rst_n}] -to $register_inputs
