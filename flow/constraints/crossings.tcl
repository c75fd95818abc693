# ============================================================================
# crossings.tcl  Bounds on the lane and core clock crossings
# ============================================================================

# Each lane clock has no phase to core_clk. The Gray write pointer, marker
# toggle and lane-ready flag enter sae_sync chains in the core, and the held
# marker address is taken one cycle after its synchronized toggle. The marker
# acknowledge toggle and the lane reset enter synchronizers in the lane. Every
# such path is held to 8.0 ns, below one core_clk period, so that a Gray pointer
# never shows two bits changing at once, and has no hold check.
foreach lane {0 1 2 3} {

    # Lane to core, bounded below one core_clk period
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    # Lane to core, no hold check between unrelated clocks
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]

    # Core to lane, bounded below one core_clk period
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    # Core to lane, no hold check between unrelated clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}
