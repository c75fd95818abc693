# ============================================================================
# route_slack.tcl  Worst slack per clock and corner after routing
# ============================================================================

# Setup is judged at the slow corner, hold at both corners. The table goes to
# the given report file and to the log.
proc write_clock_slacks {file title} {
    set slacks [dict create]
    foreach {check delay corner} {setup max slow hold min slow hold min fast} {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            set clock [get_name [get_property $path endpoint_clock]]
            set slack [get_property $path slack]
            set key "$check,$corner,$clock"
            if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                dict set slacks $key $slack
            }
        }
    }
    if {![dict size $slacks]} {
        utl::error FLW 100 "no timing path found for the slack table"
    }

    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -slack_max 0.0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
    }

    set report [open $file w]
    puts $report $title
    foreach key [lsort [dict keys $slacks]] {
        lassign [split $key ,] check corner clock
        puts $report [format "%-6s %-5s %-10s %8.3f ns" $check $corner $clock [dict get $slacks $key]]
    }
    puts $report [format "setup tns, slow   %.3f ns on %d endpoints" $tns $failing]
    close $report
    puts [exec cat $file]
}
