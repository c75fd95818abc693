# ============================================================================
# cts_final.tcl  Functional timing after shift repair, and report
# ============================================================================

set build $::env(FLOW_BUILD)
read_db $build/cts_shift.odb
source flow/scripts/setup.tcl
source flow/scripts/clock_trunk.tcl
source flow/scripts/clock_report.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
check_constrained
estimate_clock_parasitics

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
set report [open $build/reports/cts.txt w]
report_clock_tree $report

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
puts $report ""
puts $report "Worst slack by mode, check, corner and clock"
foreach line [split [string trim [exec cat $build/reports/cts_func.txt]] \n] { puts $report "tree   $line" }
foreach line [split [string trim [exec cat $build/reports/cts_shift.txt]] \n] { puts $report "shift  $line" }
foreach line [slack_lines func] { puts $report "final  $line" }

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set clock_buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report ""
puts $report [format "cells                     %d" $cells]
puts $report [format "clock buffers             %d" $clock_buffers]
puts $report [string trim [exec cat $build/reports/cts_hold_buffers.txt]]
puts $report [format "cell area                 %.0f um2" $cell_area]
puts $report [format "utilization               %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $build/reports/cts.txt]

write_db $build/cts.odb
