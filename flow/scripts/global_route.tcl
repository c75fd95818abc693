# ============================================================================
# global_route.tcl  Global routing, timing repair and antenna repair
# ============================================================================

set build $::env(FLOW_BUILD)
set stage_start [clock seconds]
read_db $build/cts.odb
source flow/scripts/setup.tcl
source flow/scripts/route_slack.tcl
source flow/scripts/clock_guides.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
file mkdir $build/reports
set report [open $build/reports/global_route.txt w]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The floorplan set the layer range and adjustments in the database. Both are
# read back here, so a floorplan that drifts from the routing settings stops
# the stage.
set bottom [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set top    [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {[$block getMinRoutingLayer] != [$bottom getRoutingLevel] || [$block getMaxRoutingLayer] != [$top getRoutingLevel]} {
    utl::error FLW 101 "the floorplan routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer],\
        not $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

puts $report "layer adjustments"
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < [$bottom getRoutingLevel] || $level > [$top getRoutingLevel]} continue
    puts $report [format "  %-10s %.2f" [$layer getName] [$layer getLayerAdjustment]]
}

# Non-default rules of the clock nets
set rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} { dict incr rules [$rule getName] }
}
puts $report "nets with a non-default rule"
dict for {rule count} $rules {
    puts $report [format "  %-24s %d" $rule $count]
}

# ----------------------------------------------------------------------------
# Test nets
# ----------------------------------------------------------------------------
# Both modes hold scan_en and test_mode constant, so electrical repair never
# buffered them, and scan_en reached 6,468 pins on one net. The antenna
# checker then spent over half an hour on that net alone. Case analysis is
# lifted here so that repair builds a tree to the library's fanout limit,
# and restored afterwards.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design

# repair_design reports some nets of nine loads as fanout violations and
# leaves them unchanged. Such a net gets a buffer ahead of the half of its
# loads farthest from the driver, at their centre.
set fanout_splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $::env(ROUTE_MAX_FANOUT)} continue

    lassign [$driver getAvgXY] found driver_x driver_y
    set ranked {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $loads] / 2}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        set iterm [lindex $entry 1]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set micron [expr {double([$block getDbUnitsPerMicron]) * [llength $pins]}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins $pins \
        -buffer_name fanout_split_$fanout_splits -net_name fanout_split_net_$fanout_splits \
        -location [list [expr {$sum_x / $micron}] [expr {$sum_y / $micron}]]
    incr fanout_splits
}
puts $report "nets split for fanout after repair: $fanout_splits"

detailed_placement
set_case_analysis 0 $test_ports
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > $::env(ROUTE_MAX_FANOUT)} {
        utl::error FLW 104 "net [$net getName] still drives $loads loads"
    }
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The router stops with an error while any layer overflows. Its final
# congestion table is copied to the report first, so the overflow per layer
# is kept either way.
proc route_globally {arguments report title} {
    utl::teeStringBegin
    set failed [catch {global_route {*}$arguments} message]
    set output [utl::teeStringEnd]

    set table [lindex [regexp -all -inline {Final congestion report:\n(?:[^\n]*\n)*?Total[^\n]*\n} $output] end]
    if {$table eq ""} {
        utl::error FLW 102 "$title: the router printed no congestion table: $message"
    }
    puts $report "$title, overflow per layer"
    if {[regexp {Total wirelength: ([\d.]+) um} $output -> length]} {
        puts $report "  wire length $length um"
    }
    set overflow 0
    foreach line [lrange [split [string trim $table] \n] 1 end] {
        puts $report "  $line"
        if {[regexp {^(\S+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$} [string trim $line] -> layer total]} {
            if {$layer eq "Total"} { set overflow $total }
        }
    }
    if {$failed || $overflow > 0} {
        close $report
        write_db $::env(FLOW_BUILD)/global_route_failed.odb
        utl::error FLW 103 "$title left an overflow of $overflow: $message"
    }
}

set step_start [clock seconds]
pin_access
route_globally [list -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $build/reports/congestion.rpt -verbose] $report "global route"
puts $report [format "global route took %d s" [expr {[clock seconds] - $step_start}]]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Repair runs only where the routed estimate misses a margin or a limit.
# Cells that it adds or moves are legalized and their nets routed again.
# Electrical repair always runs, with margins on the slew and load limits:
# judged on the routed parasitics, one SRAM address pin had 0.642 ns of slew
# against 0.595, one SRAM output 77 fF against 64 and one buffer 333 fF
# against 300 (run r07), where the global route estimate had none.
set step_start [clock seconds]
estimate_parasitics -global_routing
write_clock_slacks $build/reports/global_route_slack_before.txt "before repair, global routing parasitics"

set setup_slack [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold_slack  [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
# The fanout count is left out, since it crashes on this netlist.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report [format "before repair: setup %.3f ns, hold %.3f ns, %d slew and load misses" \
    $setup_slack $hold_slack $electrical]

set repair_setup [expr {$setup_slack < $::env(SETUP_SLACK_MARGIN)}]
set repair_hold  [expr {$hold_slack < $::env(HOLD_SLACK_MARGIN)}]
if {1} {
    global_route -start_incremental
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) \
        -max_wire_length $::env(ROUTE_MAX_WIRE_LENGTH)
    if {$repair_setup} {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
    }
    if {$repair_hold} {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    }
    detailed_placement
    route_globally [list -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt -verbose] \
        $report "incremental route after repair"
    estimate_parasitics -global_routing
}
puts $report [format "timing repair took %d s" [expr {[clock seconds] - $step_start}]]

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------
set step_start [clock seconds]
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
set antennas [check_antennas -report_file $build/reports/global_route_antennas.txt]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE) && ![string match spare_* [$inst getName]]} { incr diodes }
}
puts $report [format "antenna repair: %d diodes, %d nets still over the ratio, took %d s" \
    $diodes $antennas [expr {[clock seconds] - $step_start}]]
global_connect

# ----------------------------------------------------------------------------
# Trunks and spines
# ----------------------------------------------------------------------------
# Last, since the repairs above route again and write new guides.
hold_clock_nets_to_layers

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_clock_slacks $build/reports/global_route_slack.txt "after repair, global routing parasitics"
report_wire_length -global_route -summary
puts $report [format "stage took %d s" [expr {[clock seconds] - $stage_start}]]
close $report
puts [exec cat $build/reports/global_route.txt]

write_db $build/global_route.odb
