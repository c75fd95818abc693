# ============================================================================
# cts_shift.tcl  Timing repair in scan shift mode
# ============================================================================

# Shift mode needs a session of its own. Input delays that count from a
# register's clock pin can't be replaced in OpenSTA, so the functional SDC
# read after the tree can't be read over.
set build $::env(FLOW_BUILD)
read_db $build/cts_func.odb
source flow/scripts/setup.tcl
source flow/scripts/clock_trunk.tcl
source flow/scripts/clock_report.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/shift.sdc
check_constrained

# Repair
# With test_mode high, core_rst_n reaches every register's reset through the
# synchronizers' bypass, and that tree misses its bound by 2.8 ns as placed.
# Setup repair in this mode speeds it up, and hold repair covers the chains.
estimate_clock_parasitics
set before [slack_lines shift]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold  -hold_margin  $::env(CTS_HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# Shift slacks
estimate_clock_parasitics
set report [open $build/reports/cts_shift.txt w]
foreach line $before { puts $report "before $line" }
foreach line [slack_lines shift] { puts $report "after  $line" }
close $report
set report [open $build/reports/cts_hold_buffers.txt a]
puts $report [format "hold buffers, shift       %d" [hold_buffers]]
close $report

write_db $build/cts_shift.odb
