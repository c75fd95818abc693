# ============================================================================
# detail_route.tcl  Fill cells, detailed routing and antenna rounds
# ============================================================================

set build $::env(FLOW_BUILD)
set stage_start [clock seconds]
read_db $build/global_route.odb
source flow/scripts/setup.tcl
source flow/scripts/route_slack.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc

set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/reports/detail_route.txt w]

# Runs the router, copies its wire and via totals to the report and returns
# its last count of violations. Their places are in its DRC report.
proc route_in_detail {report title} {
    set drc_report $::env(FLOW_BUILD)/reports/detail_route_drc.rpt
    file delete $drc_report
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route \
        -output_drc           $drc_report \
        -output_maze          $::env(FLOW_BUILD)/reports/detail_route_maze.log \
        -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
        -drc_report_iter_step 10 \
        -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 110 "$title: $message"
    }
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $output]
    if {![llength $counts]} {
        utl::error FLW 111 "$title: the router reported no violation count"
    }
    set violations [lindex $counts end]

    puts $report [format "%s: %d violations, took %d s" $title $violations [expr {[clock seconds] - $start}]]
    # The router prints its totals after every iteration: the last full set counts
    set totals [regexp -all -inline -line {^Total (?:wire length|number of vias).*$} $output]
    set vias [lindex [lsearch -all -regexp $totals {^Total number of vias}] end]
    if {$vias eq ""} {
        utl::error FLW 113 "$title: the router reported no wire totals"
    }
    set first [lindex [lsearch -all -regexp [lrange $totals 0 $vias] {^Total wire length =}] end]
    foreach line [lrange $totals $first $vias] {
        puts $report "  $line"
    }
    flush $report
    return $violations
}

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------
# Fill goes in ahead of routing, so the router sees the final Metal1 of every
# row and no cell is added beside a finished wire.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set violations [route_in_detail $report "detailed route"]

# ----------------------------------------------------------------------------
# Antenna rounds
# ----------------------------------------------------------------------------
# Each round frees the fill cells, so that diodes find room beside the gates,
# then fills again and lets the router mend the nets that changed.
set antennas [check_antennas -report_file $build/reports/detail_route_antennas.txt]
set round 0
while {$antennas && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
    incr round
    set step_start [clock seconds]
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
        -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    set violations [route_in_detail $report "detailed route, antenna round $round"]
    set antennas [check_antennas -report_file $build/reports/detail_route_antennas.txt]
    puts $report [format "antenna round %d: %d nets over the ratio, took %d s" \
        $round $antennas [expr {[clock seconds] - $step_start}]]
}

set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE) && ![string match spare_* [$inst getName]]} { incr diodes }
}
puts $report [format "antennas: %d nets over the ratio, %d diodes" $antennas $diodes]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# The database is written before extraction, which drops the router's patches.
if {$violations || $antennas} {
    close $report
    write_db $build/detail_route_failed.odb
    utl::error FLW 112 "detailed routing left $violations violations and $antennas antenna nets"
}
write_db $build/detail_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The extraction reaches the timer only through SPEF: until run r11 this
# table was timed without wire parasitics. Drivers whose parasitics miss a
# load are listed here; the ECO stage fails on any that it adds.
report_wire_length -detailed_route -summary
source flow/scripts/route_eco_extract.tcl
source flow/scripts/route_check.tcl
extract_scaled 1.0 $build/detail_route.spef
connectivity_opens $report nominal
set misses [electrical_misses]
puts $report [format "%d pins over a slew or load limit on the nominal extracted capacitance" [llength $misses]]
foreach pin $misses { puts $report "  $pin" }
write_clock_slacks $build/reports/detail_route_slack.txt "detailed route, extracted parasitics"
puts $report [format "stage took %d s" [expr {[clock seconds] - $stage_start}]]
close $report
puts [exec cat $build/reports/detail_route.txt]
