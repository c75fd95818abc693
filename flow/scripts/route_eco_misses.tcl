# ============================================================================
# route_eco_misses.tcl  Electrical misses of the routed database
# ============================================================================
# Run in a session of its own, since extraction changes the database's wires
# in memory and the router then stops on them (DRT-1010).

set build $::env(FLOW_BUILD)
read_db $build/detail_route.odb
source flow/scripts/setup.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Electrical misses on the extracted parasitics
# ----------------------------------------------------------------------------
# repair_design reads no extracted parasitics (EST-0027), so the misses are
# found here and each net is split by hand. Capacitance is scaled by
# ECO_CAP_SCALE, sign-off's 1.12 for the slow corner with a margin on top.
source flow/scripts/route_eco_extract.tcl
extract_scaled $::env(ECO_CAP_SCALE) $build/route_eco_before.spef
set misses [electrical_misses]
report_check_types -max_slew -max_capacitance -violators
set list [open $build/route_eco_misses.txt w]
puts $list [format "# %d pins over a slew or load limit at %.2f times the extracted capacitance" \
    [llength $misses] $::env(ECO_CAP_SCALE)]
foreach pin $misses { puts $list $pin }
close $list

# ----------------------------------------------------------------------------
# Hold misses at the fast corner
# ----------------------------------------------------------------------------
# Sign-off takes the fast corner's minimum RC at 0.88 times the extracted
# capacitance. Endpoints below ECO_HOLD_MARGIN there get a delay cell in
# route_eco.tcl, each with its setup slack at the slow corner on nominal
# parasitics, which the cell must leave positive.
set hold_list [open $build/route_eco_hold.txt w]
extract_scaled 1.0 $build/route_eco_nominal.spef
extract_scaled $::env(ECO_HOLD_SCALE) $build/route_eco_hold.spef
set holds {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_HOLD_MARGIN) \
        -group_path_count 1000 -endpoint_path_count 1] {
    lappend holds [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
extract_scaled 1.0 $build/route_eco_nominal.spef
puts $hold_list [format "# %d endpoints below %.3f ns of hold at the fast corner, %.2f times the extracted capacitance" \
    [expr {[llength $holds] / 2}] $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SCALE)]
foreach {pin slack} $holds {
    set setup [find_timing_paths -path_delay max -corner slow -to [get_pins $pin]]
    puts $hold_list [format "%s %.4f %.4f" $pin $slack [get_property [lindex $setup 0] slack]]
}
close $hold_list

# ----------------------------------------------------------------------------
# Setup misses at the slow corner
# ----------------------------------------------------------------------------
# At sign-off's maximum-RC scale, each endpoint below ECO_SETUP_MARGIN names
# the slowest stage of its worst path whose driver reaches a load beyond
# ECO_REACH. Those drivers join the misses, so that route_eco.tcl gives the
# far loads a buffer at the driver, as for an electrical miss.
extract_scaled $::env(ECO_SETUP_SCALE) $build/route_eco_setup.spef
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set reach [expr {$::env(ECO_REACH) * $dbu}]
set setup_drivers {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_SETUP_MARGIN) \
        -group_path_count 100 -endpoint_path_count 1] {
    set slowest ""
    set slowest_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
            set delay [expr {$arrival - $previous}]
            set driver [sta::sta_to_db_pin $pin]
            if {$driver eq "NULL" || [$driver getNet] eq "NULL"} {
                set previous $arrival
                continue
            }
            set box [$driver getBBox]
            set far 0
            foreach load [[$driver getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set other [$load getBBox]
                if {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin]) > $reach} { set far 1 }
            }
            if {$far && $delay > $slowest_delay} {
                set slowest [get_full_name $pin]
                set slowest_delay $delay
            }
        }
        set previous $arrival
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$slowest eq ""} {
        puts [format "setup miss at %s, %.4f ns: no stage reaches a load beyond %.0f um" \
            $endpoint [get_property $path slack] $::env(ECO_REACH)]
        continue
    }
    puts [format "setup miss at %s, %.4f ns: %s, %.3f ns, is split" $endpoint [get_property $path slack] $slowest $slowest_delay]
    lappend setup_drivers $slowest
}
set setup_drivers [lsort -unique $setup_drivers]
set list [open $build/route_eco_misses.txt a]
puts $list [format "# %d drivers on setup paths below %.3f ns at %.2f times the extracted capacitance" \
    [llength $setup_drivers] $::env(ECO_SETUP_MARGIN) $::env(ECO_SETUP_SCALE)]
foreach pin $setup_drivers { puts $list $pin }
close $list

# Drivers whose parasitics miss a load on the routed database, the baseline
# against which route_eco_check.tcl judges the ECO's result. The SPEF reader
# loses the nodes of a net that shares its name with an instance (STA-1652),
# which the trunk, tap and lane clock buffers do, so in this session, after
# the lists above, those instances take the names that finish.tcl gives them.
# Run r21's ECO left both trunks open at the spine drivers, and the check
# judged neither.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} { $inst rename [$inst getName]_buffer }
}
extract_scaled 1.0 $build/route_eco_nominal.spef
source flow/scripts/route_check.tcl
set before [open $build/reports/route_eco_before.txt w]
set opens [connectivity_opens $before "detailed route"]
close $before
set list [open $build/route_eco_opens_before.txt w]
foreach name $opens { puts $list $name }
close $list
