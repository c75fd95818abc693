# ============================================================================
# route_eco_route.tcl  Detailed routing and antenna rounds of the ECO
# ============================================================================
# A session of its own, in which the router reads the guides that
# route_eco.tcl left in the database, the held ones of the trunks and spines
# among them, as the detailed-route stage does. A trunk or spine that keeps
# its wiring can still be rerouted off them (run r12: both trunks on Metal3).

set build $::env(FLOW_BUILD)
set stage_start [clock seconds]
read_db $build/route_eco_edited.odb
source flow/scripts/setup.tcl
source flow/scripts/clock_guides.tcl

set block [ord::get_db_block]
set report [open $build/reports/route_eco.txt a]

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------
proc route_in_detail {report title} {
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route \
        -output_drc           $::env(FLOW_BUILD)/reports/route_eco_drc.rpt \
        -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
        -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 130 "$title: $message"
    }
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $output]
    if {![llength $counts]} {
        utl::error FLW 131 "$title: the router reported no violation count"
    }
    set violations [lindex $counts end]
    puts $report [format "%s: %d violations, took %d s" $title $violations [expr {[clock seconds] - $start}]]
    flush $report
    return $violations
}

set violations [route_in_detail $report "detailed route"]
write_db $build/route_eco_routed.odb
set antennas [check_antennas -report_file $build/reports/route_eco_antennas.txt]
set round 0
while {$antennas && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
    incr round
    remove_fillers
    # The router may reroute a held clock net beside the changed ones (the
    # spine in run r10), and a diode cannot join a dont_touch net.
    set held {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
        -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    foreach net $held { $net setDoNotTouch 1 }
    hold_clock_nets_to_layers
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    set violations [route_in_detail $report "detailed route, antenna round $round"]
    set antennas [check_antennas -report_file $build/reports/route_eco_antennas.txt]
}
puts $report [format "antennas: %d nets over the ratio after %d rounds" $antennas $round]

if {$violations || $antennas} {
    close $report
    write_db $build/route_eco_failed.odb
    utl::error FLW 132 "the ECO left $violations routing violations and $antennas antenna nets"
}
# route_eco_check.tcl reads it back, checks its connectivity and passes it on
write_db $build/route_eco_unchecked.odb
puts [format "stage took %d s" [expr {[clock seconds] - $stage_start}]]
puts $report [format "repair took %d s" [expr {[clock seconds] - $stage_start}]]
close $report
puts [exec cat $build/reports/route_eco.txt]
