# ============================================================================
# capture_report.tcl  Lane capture slack, skew, data spread and insertion
# ============================================================================

source tests/signoff/corner.tcl

# Limits of the specification, in ns
set skew_limit      0.5
set spread_limit    0.5
set insertion_limit 2.7

set failures 0
set lines {}
lappend lines "Lane capture at the $corner corner"
lappend lines "Database $database, parasitics $parasitics, propagated clocks. Slack in ns is taken with the"
lappend lines "SDC's derates, and skew, data spread and insertion in ns at the corner's own delays."
lappend lines ""
set format "%-5s %6s %9s %9s %9s %9s %8s %8s %9s  %s"
lappend lines [format $format lane flops "setup" "setup" "hold" "hold" "clock" "data" "lane" result]
lappend lines [format $format "" "" rising falling rising falling skew spread insertion ""]
lappend lines [format $format limit "" "> 0" "> 0" "> 0" "> 0" "<= $skew_limit" "<= $spread_limit" "<= $insertion_limit" ""]

# Worst path into a flop's data pin, with its delay from the startpoint.
# A pin that no path reaches (a tied input) gives an empty list.
proc worst_path {pin delay {required 1}} {
    set path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {![llength $path]} {
        if {!$required} { return {} }
        utl::error CHK 30 "no $delay path ends at [get_full_name $pin]"
    }
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set end   [get_property [lindex $points end] arrival]
    return [list [get_full_name [get_property $path startpoint]] [get_property $path slack] [expr {$end - $start}]]
}

proc worst {values} {
    return [lindex [lsort -real $values] 0]
}

# ----------------------------------------------------------------------------
# Capture flops and their slack, with the SDC's derates
# ----------------------------------------------------------------------------
# A capture flop is a lane receiver register fed from the lane's own ports.
# The constraints run at the global level, and a loop of theirs leaves a
# variable named capture behind, so both tables start empty here.
set capture [dict create]
set slack [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
    set flops {}
    foreach cell [get_cells u_lane$lane/u_rx/*] {
        set data [get_pins -of_objects $cell -filter "name == D"]
        if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential] || ![llength $data]} continue
        lassign [worst_path $data max 0] start
        if {$start ne "" && [regexp "^lane_(data|marker)$lane" $start]} {
            lappend flops $cell
        }
    }
    if {[llength $flops] != 34} {
        utl::error CHK 31 "lane $lane has [llength $flops] capture flops fed from its ports, not 34"
    }
    dict set capture $lane $flops

    set slacks [dict create setup,0 {} setup,1 {} hold,0 {} hold,1 {}]
    foreach cell $flops {
        set data [get_pins -of_objects $cell -filter "name == D"]
        lassign [latency [get_pins -of_objects $cell -filter "name == CLK"]] port falling
        dict lappend slacks setup,$falling [lindex [worst_path $data max] 1]
        dict lappend slacks hold,$falling  [lindex [worst_path $data min] 1]
    }
    foreach key [dict keys $slacks] {
        if {![llength [dict get $slacks $key]]} {
            utl::error CHK 32 "lane $lane has no [expr {[lindex [split $key ,] 1] ? "falling" : "rising"}]-edge capture flops"
        }
        dict set slack $lane,$key [worst [dict get $slacks $key]]
    }
}

# ----------------------------------------------------------------------------
# Skew, spread and insertion at the corner's own delays
# ----------------------------------------------------------------------------
unset_timing_derate
set notes {}
for {set lane 0} {$lane < 4} {incr lane} {
    set latencies {}
    set delays {}
    foreach cell [dict get $capture $lane] {
        lappend latencies [lindex [latency [get_pins -of_objects $cell -filter "name == CLK"]] 2]
        set data [get_pins -of_objects $cell -filter "name == D"]
        lappend delays [lindex [worst_path $data max] 2] [lindex [worst_path $data min] 2]
    }
    lassign [summary $latencies] count - - - skew
    lassign [summary $delays] - - - - spread
    set insertion -1.0
    # A macro's clock pins are all listed, its read clock's too
    foreach pin [all_registers -clock lane_clk$lane -clock_pins] {
        lassign [latency $pin] port - value
        if {$port ne "lane_clk$lane"} continue
        if {$value > $insertion} {
            set insertion $value
            set latest [get_full_name $pin]
        }
    }
    if {$insertion < 0} {
        utl::error CHK 34 "lane_clk$lane reaches no register"
    }
    lappend notes [format "lane %d insertion %.3f ns at %s" $lane $insertion $latest]

    set setup_rise [dict get $slack $lane,setup,0]
    set setup_fall [dict get $slack $lane,setup,1]
    set hold_rise  [dict get $slack $lane,hold,0]
    set hold_fall  [dict get $slack $lane,hold,1]
    set missed {}
    foreach {name pass} [list \
        setup     [expr {$setup_rise > 0 && $setup_fall > 0}] \
        hold      [expr {$hold_rise > 0 && $hold_fall > 0}] \
        skew      [expr {$skew <= $skew_limit}] \
        spread    [expr {$spread <= $spread_limit}] \
        insertion [expr {$insertion <= $insertion_limit}]] {
        if {!$pass} { lappend missed $name }
    }
    if {[llength $missed]} { incr failures }
    lappend lines [format "%-5d %6d %9.3f %9.3f %9.3f %9.3f %8.3f %8.3f %9.3f  %s" \
        $lane $count $setup_rise $setup_fall $hold_rise $hold_fall $skew $spread $insertion \
        [expr {[llength $missed] ? "FAIL [join $missed {, }]" : "PASS"}]]
}

lappend lines "" "Insertion is the latest of all the lane clock's register and macro pins:" {*}$notes
lappend lines "" "capture_report $corner [expr {$failures ? "FAIL" : "PASS"}]"
write_report $lines
if {$failures} {
    utl::error CHK 33 "$failures lanes miss a capture limit at the $corner corner"
}
