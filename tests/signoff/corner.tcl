# ============================================================================
# corner.tcl  One corner of a clock-tree database for timing checks
# ============================================================================

# Only one corner is loaded in a session, because with two the fast corner's
# clock latencies take slow-corner delays.
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {![file exists $database]} {
    utl::error CHK 10 "database $database is missing"
}
read_db $database

# Libraries of the corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
switch $corner {
    slow {
        read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty ${sram_lib}_slow_1p08V_125C.lib
    }
    fast {
        read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty ${sram_lib}_fast_1p32V_m55C.lib
    }
    default {
        utl::error CHK 11 "unknown corner $corner"
    }
}

# Constraints with the tree built
set ::clock_tree_built 1
if {[catch {source flow/constraints/func.sdc} message]} {
    utl::error CHK 12 "reading func.sdc failed: $message"
}
set_propagated_clock [all_clocks]

# A port that drives its registers directly has no tree
set block [ord::get_db_block]
foreach clock {core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
    if {$loads > 16} {
        utl::error CHK 13 "$clock drives $loads pins from its port, so $database has no clock tree"
    }
}

# Parasitics
if {$spef ne ""} {
    if {![file exists $spef]} {
        utl::error CHK 14 "parasitics file $spef is missing"
    }
    read_spef $spef
    set parasitics "read from $spef"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

source flow/scripts/scan.tcl

# Clock latency of a register or macro clock pin, from its edge at the port
proc latency {pin} {
    lassign [clock_source [sta::sta_to_db_pin $pin]] port falling
    set period [get_property [get_clocks $port] period]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e20 || $arrival > 1e20} {
        utl::error CHK 15 "[get_full_name $pin] has no clock arrival"
    }
    return [list $port $falling [expr {$arrival - $falling * $period / 2.0}]]
}

proc is_macro {pin} {
    return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

proc summary {values} {
    if {![llength $values]} {
        utl::error CHK 16 "no clock pins to summarize"
    }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set minimum [lindex $sorted 0]
    set maximum [lindex $sorted end]
    return [list [llength $values] $minimum [expr {$total / [llength $values]}] $maximum [expr {$maximum - $minimum}]]
}

proc write_report {lines} {
    set output [open $::env(CHECK_REPORT) w]
    puts $output [join $lines \n]
    close $output
    puts [join $lines \n]
}
