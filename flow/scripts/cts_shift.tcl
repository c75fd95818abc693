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
# The core reset's fanout, which repair_design builds from sg13g2_buf_1
# cells, is the worst path in this mode: run r16 met its bound by 0.139 ns at
# sign-off, 4.4 ns from the synchronizer to the farthest reset pin through
# five levels. The tree's buffers are sized up to RESET_TREE_BUF first.
set block [ord::get_db_block]
set reset_net [$block findNet core_rst_sync_n]
if {$reset_net eq "NULL"} {
    utl::error FLW 177 "no net core_rst_sync_n for the reset tree"
}
set resized 0
set pending [list $reset_net]
set reset_buffer [[ord::get_db] findMaster $::env(RESET_TREE_BUF)]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend pending [[$inst findITerm X] getNet]
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
            $inst swapMaster $reset_buffer
            incr resized
        }
    }
}
utl::info FLW 178 "$resized buffers of the core reset tree sized up to $::env(RESET_TREE_BUF)"
detailed_placement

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
