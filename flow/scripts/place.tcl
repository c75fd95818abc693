# ============================================================================
# place.tcl  Repair and detailed placement before the clock tree
# ============================================================================

set build $::env(FLOW_BUILD)
read_db $build/global_place.odb
source flow/scripts/setup.tcl
read_constraints flow/constraints/func.sdc

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer at its pin, so that no gate deep in the
# block drives a pin's wire. s_axi_arready was driven across the core by a
# nor3 with a 2.4 ns slew.
buffer_ports
global_connect
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Clocks are still ideal. Setup is judged at the slow corner and hold at the
# fast one, both with the SDC's derates; the SRAM read ports need hold repair
# even now, since their hold exceeds a flop's clock-to-output.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed cells on the rails
foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net} message]
    set output [utl::teeStringEnd]
    if {$failed || [regexp -nocase {unconnected|not connected|floating} $output]} {
        utl::error FLW 60 "$net does not reach every placed cell: $message"
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set buffers 0
set ties 0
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
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        incr buffers
    }
    if {[string match sg13g2_tie* [$master getName]]} {
        incr ties
    }
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $build/reports/place.txt w]
puts $report [format "cells                     %d" $cells]
puts $report [format "cells, no buffers         %d" [expr {$cells - $buffers}]]
puts $report [format "ties                      %d" $ties]
puts $report [format "cells, no buffers or ties %d" [expr {$cells - $buffers - $ties}]]
puts $report [format "cell area                 %.0f um2" $cell_area]
puts $report [format "macro area                %.0f um2" $macro_area]
puts $report [format "die                       %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core                      %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $report [format "utilization               %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set setup [dict create]
set hold  [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $setup $clock] || $slack < [dict get $setup $clock]} { dict set setup $clock $slack }
}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $hold $clock] || $slack < [dict get $hold $clock]} { dict set hold $clock $slack }
}
foreach clock [lsort [dict keys $setup]] {
    puts $report [format "setup slack, slow         %-10s %7.3f ns" $clock [dict get $setup $clock]]
}
foreach clock [lsort [dict keys $hold]] {
    puts $report [format "hold slack, fast          %-10s %7.3f ns" $clock [dict get $hold $clock]]
}

set tns 0.0
set violations 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -slack_max 0.0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr violations
}
puts $report [format "setup tns, slow           %.3f ns on %d endpoints" $tns $violations]

puts $report "worst core_clk paths, slow (slack, arrival, start, end)"
foreach path [find_timing_paths -path_delay max -corner slow -path_group core_clk -group_path_count 5 -sort_by_slack] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $report [format "  %7.3f %7.3f  %s  %s" [get_property $path slack] $arrival \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts [exec cat $build/reports/place.txt]
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} \
    > $build/reports/place_paths.txt

write_db $build/place.odb
