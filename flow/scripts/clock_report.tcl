# ============================================================================
# clock_report.tcl  Clock arrival, skew and slack figures
# ============================================================================

# Latest arrival of the rising edge at each register clock pin, by corner and
# clock: {corner {clock {pin seconds}}}, from the clock's edge at its source,
# so axi_clk's source latency is included. Every flop and macro port captures
# on the rising edge at its pin, so a falling-edge flop counts the clock's
# fall through its inverter.
proc clock_arrivals {pins} {
    set found {}
    foreach pin $pins {
        # Reading a property brings the pin's arrivals up to date
        get_property $pin arrival_max_rise
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
            set name [get_full_name $pin]
            if {![dict exists $found $corner $clock $name] || $time > [dict get $found $corner $clock $name]} {
                dict set found $corner $clock $name $time
            }
        }
        $paths finish
    }
    return $found
}

# Minimum, mean and maximum of a list, in ns
proc spread {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [expr {1e9 * [tcl::mathfunc::min {*}$values]}] \
                 [expr {1e9 * $sum / [llength $values]}] \
                 [expr {1e9 * [tcl::mathfunc::max {*}$values]}]]
}

# Worst slack of each clock's endpoints in one corner: {clock ns}
proc worst_slacks {side corner} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} { dict set worst $clock $slack }
    }
    return $worst
}

# Largest slew at a set of clock pins in one corner, in ns
proc worst_slew {pins corner} {
    set scenes [list [sta::find_scene $corner]]
    set worst 0.0
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set slew [sta::Vertex_slew_scenes_string $vertex $edge $scenes max 0 6]
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Setup and hold lines of one mode, each clock at both corners
proc slack_lines {mode} {
    set lines {}
    foreach {side check} {max setup min hold} {
        foreach corner {slow fast} {
            dict for {clock slack} [worst_slacks $side $corner] {
                lappend lines [format "%-5s %-6s %-5s %-10s %7.3f ns" $mode $check $corner $clock $slack]
            }
        }
    }
    return [lsort $lines]
}

# Buffers that hold repair has inserted so far
proc hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} { incr count }
    }
    return $count
}

# Arrival and slew table of every clock at both corners
proc report_clock_tree {channel} {
    set read_clocks  {}
    set write_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend read_clocks  [get_pins [$inst getName]/B_CLK]
        lappend write_clocks [get_pins [$inst getName]/A_CLK]
    }
    set flop_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend flop_pins $pin }
    }
    set arrivals [clock_arrivals $flop_pins]
    set macro_arrivals [clock_arrivals [concat $read_clocks $write_clocks]]

    puts $channel "Clock arrival at register clock pins, latest rising edge, source latency included, ns"
    puts $channel [format "%-24s %-5s %6s %7s %7s %7s %7s" group corner pins min mean max skew]
    foreach corner {slow fast} {
        set both {}
        foreach clock {core_clk axi_clk} {
            set times [dict values [dict get $arrivals $corner $clock]]
            set mean($clock) [arrival_line $channel $clock $corner $times]
            lappend both {*}$times
        }
        arrival_line $channel "core_clk and axi_clk" $corner $both
        puts $channel [format "%-24s %-5s %29.3f" "axi_clk mean - core_clk" $corner [expr {$mean(axi_clk) - $mean(core_clk)}]]
        for {set lane 0} {$lane < 4} {incr lane} {
            set capture {}
            dict for {pin time} [dict get $arrivals $corner lane_clk$lane] {
                if {[string match u_lane$lane/u_rx/* $pin]} { lappend capture $time }
            }
            arrival_line $channel "lane_clk$lane capture" $corner $capture
            arrival_line $channel "lane_clk$lane all" $corner [dict values [dict get $arrivals $corner lane_clk$lane]]
        }
        set outputs {}
        dict for {pin time} [dict get $arrivals $corner core_clk] {
            if {[string match u_out/* $pin]} { lappend outputs $time }
        }
        arrival_line $channel "output registers" $corner $outputs
        foreach clock [lsort [dict keys [dict get $macro_arrivals $corner]]] {
            arrival_line $channel "$clock macro ports" $corner [dict values [dict get $macro_arrivals $corner $clock]]
        }
    }

    set fanout 0
    foreach net [lindex [clock_cone [clock_source_nets]] 1] {
        set fanout [expr {max($fanout, [llength [net_loads $net]])}]
    }
    puts $channel [format "%-24s %6d" "largest clock fanout" $fanout]

    puts $channel ""
    puts $channel "Clock slew, ns"
    foreach corner {slow fast} {
        puts $channel [format "%-24s %-5s %7.3f" "register clock pins" $corner [worst_slew $flop_pins $corner]]
        puts $channel [format "%-24s %-5s %7.3f" "B_CLK" $corner [worst_slew $read_clocks $corner]]
        puts $channel [format "%-24s %-5s %7.3f" "A_CLK" $corner [worst_slew $write_clocks $corner]]
    }
}

proc arrival_line {channel name corner times} {
    lassign [spread $times] low mean high
    puts $channel [format "%-24s %-5s %6d %7.3f %7.3f %7.3f %7.3f" $name $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    return $mean
}
