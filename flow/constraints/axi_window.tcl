# ============================================================================
# axi_window.tcl  Window of axi_clk's edge against core_clk's
# ============================================================================

# The divider outside the block puts axi_clk's rising edge at its pin 0.10 to
# 0.50 ns after core_clk's, at either corner. axi_clk takes the window's
# middle as its source latency, which the tree centres on core_clk's mean
# arrival. Paths between the two clocks, in both directions, add half the
# window's width to the capture clock's own setup and hold uncertainty, so
# that each check meets the end of the window that binds it. Paths within
# axi_clk and the AXI port budgets move with the clock and keep its own
# uncertainty.
set axi_window_early  0.10
set axi_window_late   0.50
set axi_window_middle [expr {($axi_window_early + $axi_window_late) / 2.0}]
set axi_window_half   [expr {($axi_window_late - $axi_window_early) / 2.0}]
set_clock_latency -source $axi_window_middle [get_clocks axi_clk]

foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -setup [expr {$setup_uncertainty($capture) + $axi_window_half}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -hold  [expr {$hold_uncertainty + $axi_window_half}]
}
