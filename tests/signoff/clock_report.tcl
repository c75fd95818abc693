# ============================================================================
# clock_report.tcl  Insertion and skew of core_clk and axi_clk
# ============================================================================

source tests/signoff/corner.tcl

# Arrivals at the corner's own delays, without the SDC's derates
unset_timing_derate

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
set latencies [dict create]
set read_pins {}
foreach clock {core_clk axi_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        lassign [latency $pin] port falling value
        if {$port ne $clock} continue
        set kind [expr {[is_macro $pin] ? "macros" : "registers"}]
        dict lappend latencies $clock,$kind $value
        dict lappend latencies both,$kind $value
        if {$kind eq "macros" && [[[sta::sta_to_db_pin $pin] getMTerm] getName] eq "B_CLK"} {
            lappend read_pins $pin
        }
    }
}
foreach key {core_clk,registers core_clk,macros axi_clk,registers} {
    if {![dict exists $latencies $key]} {
        utl::error CHK 20 "no [lindex [split $key ,] 1] clocked by [lindex [split $key ,] 0]"
    }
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
lappend lines ""
lappend lines [format "%-9s %-10s %6s %8s %8s %8s %8s   %-11s %s" clock pins count min mean max skew insertion skew]
lappend lines [format "%-9s %-10s %6s %8s %8s %8s %8s   %-11s %s" "" "" "" ns ns ns ns \
    "<= $insertion_limit" "<= $skew_limit"]
foreach key {core_clk,registers core_clk,macros axi_clk,registers axi_clk,macros both,registers both,macros} {
    if {![dict exists $latencies $key]} continue
    lassign [split $key ,] clock kind
    lassign [summary [dict get $latencies $key]] count minimum mean maximum skew
    dict set means $key $mean
    set insertion [verdict [expr {$maximum <= $insertion_limit}]]
    # Macros are clocked early on purpose, so their skew is shown and not judged
    set skew_result [expr {$kind eq "registers" ? [verdict [expr {$skew <= $skew_limit}]] : "shown"}]
    lappend lines [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %8.3f   %-11s %s" \
        $clock $kind $count $minimum $mean $maximum $skew $insertion $skew_result]
}

# axi_clk's mean against core_clk's
set difference [expr {[dict get $means axi_clk,registers] - [dict get $means core_clk,registers]}]
lappend lines ""
lappend lines [format "axi_clk mean arrival minus core_clk mean arrival, registers: %+.3f ns (within %.1f)  %s" \
    $difference $match_limit [verdict [expr {abs($difference) <= $match_limit}]]]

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
