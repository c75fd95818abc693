# ============================================================================
# route_eco_check.tcl  Connectivity and electrical check of the ECO's result
# ============================================================================
# A session of its own, since extraction changes the database's wires in
# memory. In run r10 the ECO's router left one axi_clk net open and reported
# no violation. The database passes on only when no driver's parasitics miss
# a load that they reached on the routed database before the ECO (the
# baseline that route_eco_misses.tcl wrote). ECO_CHECK_DB and ECO_CHECK_OUT
# name another database and result folder, for the bad case.

set build $::env(FLOW_BUILD)
set stage_start [clock seconds]
set db  [expr {[info exists ::env(ECO_CHECK_DB)] ? $::env(ECO_CHECK_DB) : "$build/route_eco_unchecked.odb"}]
set out [expr {[info exists ::env(ECO_CHECK_OUT)] ? $::env(ECO_CHECK_OUT) : $build}]
read_db $db
source flow/scripts/setup.tcl
source flow/scripts/route_slack.tcl
source flow/scripts/route_check.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
file mkdir $out/reports
file delete $out/route_eco_check.pass

set list [open $build/route_eco_opens_before.txt]
set before [lsearch -all -inline -not [split [read $list] \n] ""]
close $list

# Instances named as their nets take finish.tcl's names, as for the baseline
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} { $inst rename [$inst getName]_buffer }
}

set report [open $out/reports/route_eco.txt a]
source flow/scripts/route_eco_extract.tcl
extract_scaled $::env(ECO_CAP_SCALE) $out/route_eco_after.spef
set opens [connectivity_opens $report "after the ECO"]
set added {}
foreach name $opens {
    if {[lsearch -exact $before $name] < 0} { lappend added $name }
}
puts $report [format "%d drivers miss a load that they reached before the ECO" [llength $added]]
foreach name $added { puts $report "  open: $name" }
set misses [electrical_misses]
puts $report [format "after: %d pins over a slew or load limit at %.2f times the extracted capacitance" \
    [llength $misses] $::env(ECO_CAP_SCALE)]
foreach pin $misses { puts $report "  $pin" }
write_clock_slacks $out/reports/route_eco_slack.txt "after the ECO, extracted parasitics"
puts $report [format "check took %d s" [expr {[clock seconds] - $stage_start}]]
close $report
puts [exec cat $out/reports/route_eco.txt]
if {[llength $added]} {
    utl::error FLW 136 "[llength $added] drivers miss a load after the ECO: [join $added {, }]"
}
set pass [open $out/route_eco_check.pass w]
puts $pass "no driver misses a load that it reached before the ECO"
close $pass
