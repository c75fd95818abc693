# ============================================================================
# clock_report.tcl  Insertion and skew of core_clk and axi_clk
# ============================================================================

source tests/signoff/corner.tcl

# Arrivals at the corner's own delays, without the SDC's derates
unset_timing_derate

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# Arrivals count from each clock's edge at its source, so axi_clk's include
# the source latency that places its edge in the middle of its window outside
# the block. Means, skews and the difference of the two clocks are taken on
# them, as the chip will see the registers. Insertion counts from the port,
# so it is taken again with the source latencies removed.
proc clock_pins {} {
    set found [dict create]
    foreach clock {core_clk axi_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            lassign [latency $pin] port falling value
            if {$port ne $clock} continue
            set kind [expr {[is_macro $pin] ? "macros" : "registers"}]
            dict lappend found $clock,$kind [list $pin $value]
            dict lappend found both,$kind [list $pin $value]
        }
    }
    return $found
}

set latencies [dict create]
set read_pins {}
dict for {key pins} [clock_pins] {
    dict set latencies $key [lmap item $pins {lindex $item 1}]
    if {$key ne "core_clk,macros"} continue
    foreach item $pins {
        set pin [lindex $item 0]
        if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] eq "B_CLK"} { lappend read_pins $pin }
    }
}
foreach key {core_clk,registers core_clk,macros axi_clk,registers} {
    if {![dict exists $latencies $key]} {
        utl::error CHK 20 "no [lindex [split $key ,] 1] clocked by [lindex [split $key ,] 0]"
    }
}

unset_clock_latency -source [get_clocks {core_clk axi_clk}]
set from_port [dict create]
dict for {key pins} [clock_pins] {
    dict set from_port $key [lmap item $pins {lindex $item 1}]
}
foreach clock {core_clk axi_clk} {
    set source_latency($clock) [expr {[lindex [summary [dict get $latencies $clock,registers]] 2] \
                                      - [lindex [summary [dict get $from_port $clock,registers]] 2]}]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Insertion and skew are the specification's, skew over the registers of each
# clock and of both together. The mean match and the read clock slew are the
# Platte-SAE Design Review's findings R8 and R10.
set insertion_limit 2.7
set skew_limit      0.6
set match_limit     0.1
set slew_limit      0.15

set failures 0
proc verdict {pass} {
    global failures
    if {!$pass} { incr failures }
    return [expr {$pass ? "PASS" : "FAIL"}]
}

set lines {}
lappend lines "Clock trees of core_clk and axi_clk at the $corner corner"
lappend lines "Database $database, parasitics $parasitics, propagated clocks, arrivals without derates."
lappend lines [format "Arrivals count from each clock's edge at its source (source latency %.3f ns on core_clk, %.3f ns on axi_clk), insertion from its port." \
    $source_latency(core_clk) $source_latency(axi_clk)]
lappend lines ""
set columns "%-9s %-10s %6s %8s %8s %8s %8s %9s   %-11s %s"
lappend lines [format $columns clock pins count min mean max skew insertion insertion skew]
lappend lines [format $columns "" "" "" ns ns ns ns ns "<= $insertion_limit" "<= $skew_limit"]
foreach key {core_clk,registers core_clk,macros axi_clk,registers axi_clk,macros both,registers both,macros} {
    if {![dict exists $latencies $key]} continue
    lassign [split $key ,] clock kind
    lassign [summary [dict get $latencies $key]] count minimum mean maximum skew
    dict set means $key $mean
    set insertion [lindex [summary [dict get $from_port $key]] 3]
    set insertion_result [verdict [expr {$insertion <= $insertion_limit}]]
    # Macros are clocked early on purpose, so their skew is shown and not judged
    set skew_result [expr {$kind eq "registers" ? [verdict [expr {$skew <= $skew_limit}]] : "shown"}]
    lappend lines [format [string map {%6s %6d %8s %8.3f %9s %9.3f} $columns] \
        $clock $kind $count $minimum $mean $maximum $skew $insertion $insertion_result $skew_result]
}

# axi_clk's mean against core_clk's, its source latency included. The tree
# is balanced at the slow corner. At the fast corner the tree's delays shrink
# by about half and the source latency does not, so the AXI registers read
# later there by about half that latency, and the difference is only shown.
# Hold at that corner is timed across the whole window.
set difference [expr {[dict get $means axi_clk,registers] - [dict get $means core_clk,registers]}]
if {$corner eq "slow"} {
    set match_result [verdict [expr {abs($difference) <= $match_limit}]]
} else {
    set match_result shown
}
lappend lines ""
lappend lines [format "axi_clk mean arrival minus core_clk mean arrival, registers, source latency included: %+.3f ns (within %.1f at the slow corner)  %s" \
    $difference $match_limit $match_result]

# Read clock slew at the macros
set worst_slew 0.0
set worst_pin ""
foreach pin $read_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        utl::error CHK 21 "[get_full_name $pin] has no slew"
    }
    if {$slew >= $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
if {[llength $read_pins] != 8} {
    utl::error CHK 22 "found [llength $read_pins] macro B_CLK pins on core_clk, not 8"
}
lappend lines [format "B_CLK slew, worst of %d: %.3f ns at %s (at most %.2f)  %s" \
    [llength $read_pins] $worst_slew $worst_pin $slew_limit [verdict [expr {$worst_slew <= $slew_limit}]]]

lappend lines "" "clock_report $corner [expr {$failures ? "FAIL" : "PASS"}]"
write_report $lines
if {$failures} {
    utl::error CHK 23 "$failures clock figures at the $corner corner are off their limits"
}
