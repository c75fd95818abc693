# ============================================================================
# power_estimate.tcl  Workload power of a placed stage, typical corner
# ============================================================================

set session_start [clock seconds]
set database $::env(ESTIMATE_DB)
set activity $::env(ESTIMATE_SAIF)
foreach file [list $database $activity] {
    if {![file exists $file]} {
        utl::error FLW 210 "$file is missing"
    }
}
set_thread_count $::env(NUM_CORES)
read_db $database

# Libraries at the typical corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner       typ_1p20V_25C
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$corner.lib

# Extracted parasitics, if given, are read under the database's own names,
# before the renaming
set spef [expr {[info exists ::env(ESTIMATE_SPEF)] ? $::env(ESTIMATE_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        utl::error FLW 217 "parasitics file $spef is missing"
    }
    read_spef $spef
}
source flow/scripts/power_names.tcl
rename_for_activity

# Functional constraints with the tree built
# OpenSTA only warns about a name that matches nothing, so the warnings are
# captured and stop the estimate.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {source flow/constraints/func.sdc} message]
set output [utl::teeStringEnd]
if {$failed} {
    utl::error FLW 211 "reading func.sdc failed: $message"
}
if {[regexp -line {^.*STA-03\d\d\].* not found.*$} $output unmatched]} {
    utl::error FLW 218 "func.sdc names an object that does not exist: $unmatched"
}
set_propagated_clock [all_clocks]

# Parasitics from placement
if {$spef eq ""} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set parasitics "read from [file normalize $spef]"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
set scope $::env(ESTIMATE_SCOPE)
read_saif -scope $scope $activity

# The reader lists the pins that the file left without activity
utl::redirectStringBegin
report_activity_annotation -report_unannotated
set listing [utl::redirectStringEnd]
set missing [dict create]
set missing_count ""
foreach line [split $listing \n] {
    regexp {^unannotated +(\d+)$} $line -> missing_count
    if {[regexp {^ +(\S+)$} $line -> name]} { dict set missing $name 1 }
}
if {$missing_count eq "" || $missing_count != [dict size $missing]} {
    utl::error FLW 216 "the annotation report lists [dict size $missing] pins, not the $missing_count it counts"
}

# Every signal pin of a cell counts, clock pins included. Where the
# constraints define a clock, the timer takes that clock's toggle rate for
# the pins of its tree in place of the annotation, so the origin of the
# figure that each pin is given is counted too. The pins behind the clock
# gates keep the workload's figures. The SRAMs' read data pins and their
# loads, one flop each, take no activity at all (origin unknown), because
# the timer derives a register output's activity from its function, which
# the macro's model lacks.
set pins 0
set annotated 0
set clock_pins 0
set clock_annotated 0
set origins [dict create]
set unannotated {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    incr pins
    set is_clock [expr {[llength [get_property $pin clocks]] > 0}]
    incr clock_pins $is_clock
    set name [get_full_name $pin]
    if {[dict exists $missing $name]} {
        lappend unannotated $name
    } else {
        incr annotated
        incr clock_annotated $is_clock
    }
    dict incr origins [lindex [get_property $pin activity] 2]
}
if {!$pins || !$clock_pins} {
    utl::error FLW 212 "no pins to annotate ($pins pins, $clock_pins clock pins)"
}
set share       [expr {100.0 * $annotated / $pins}]
set clock_share [expr {100.0 * $clock_annotated / $clock_pins}]
set listing [open $::env(ESTIMATE_UNANNOTATED) w]
puts -nonewline $listing [join $unannotated \n]
close $listing

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power $scene]
if {[llength $figures] != 4 * [llength $groups]} {
    utl::error FLW 213 "the power report gave [llength $figures] figures, not [expr {4 * [llength $groups]}]"
}
foreach group $groups {
    set power($group) [lrange $figures 0 3]
    set figures [lrange $figures 4 end]
}

# Clock-tree buffers and inverters, clock gates and flops, each summed over
# its instances
proc instances_power {insts scene} {
    set sum {0.0 0.0 0.0 0.0}
    foreach inst $insts {
        set sum [lmap total $sum value [sta::instance_power $inst $scene] {expr {$total + $value}}]
    }
    return $sum
}

set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} { lappend clock_cells [$pin instance] }
}
set clock_cells [lsort -unique $clock_cells]
set tree_cells {}
set gate_cells {}
foreach inst $clock_cells {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    if {[$cell is_buffer] || [$cell is_inverter]} {
        lappend tree_cells $inst
    } else {
        lappend gate_cells $inst
    }
}
set flops [all_registers -cells -edge_triggered]
set flop_cells {}
foreach inst $flops {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { lappend flop_cells $inst }
}
set power(tree)  [instances_power $tree_cells $scene]
set power(gates) [instances_power $gate_cells $scene]
set power(flops) [instances_power $flop_cells $scene]

foreach group [concat $groups tree gates flops] {
    foreach value $power($group) {
        if {![string is double -strict $value] || $value != $value} {
            utl::error FLW 214 "the $group power is not a number: $power($group)"
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc milliwatts {values} {
    return [lmap value $values {format %10.3f [expr {1e3 * $value}]}]
}

set lines {}
lappend lines "Power estimate of [file normalize $database]"
lappend lines ""
lappend lines "Corner          $corner, func.sdc, propagated clocks"
lappend lines "Parasitics      $parasitics"
lappend lines "Activity        [file normalize $activity], scope $scope"
lappend lines ""
lappend lines "Annotation"
lappend lines [format "  pins                 %7d" $pins]
lappend lines [format "  annotated            %7d  %6.2f %%" $annotated $share]
lappend lines [format "  clock pins           %7d" $clock_pins]
lappend lines [format "  clock pins annotated %7d  %6.2f %%" $clock_annotated $clock_share]
lappend lines "  figure taken from"
dict for {origin count} $origins {
    lappend lines [format "    %-18s %7d" $origin $count]
}
lappend lines ""
lappend lines "Power (mW)           internal  switching    leakage      total"
foreach group $groups {
    lappend lines [format "  %-16s %s" $group [join [milliwatts $power($group)] " "]]
}
lappend lines ""
lappend lines "Parts (mW)           internal  switching    leakage      total"
lappend lines [format "  %-16s %s  %6d cells" "clock tree" [join [milliwatts $power(tree)] " "] [llength $tree_cells]]
lappend lines [format "  %-16s %s  %6d cells" "clock gates" [join [milliwatts $power(gates)] " "] [llength $gate_cells]]
lappend lines [format "  %-16s %s  %6d cells" "flops" [join [milliwatts $power(flops)] " "] [llength $flop_cells]]
lappend lines ""
lappend lines [format "Session         %d s" [expr {[clock seconds] - $session_start}]]
set passed [expr {$share >= 95.0 && $clock_share >= 95.0}]
lappend lines "power_estimate [expr {$passed ? "PASS" : "FAIL"}]"

set report [open $::env(ESTIMATE_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {!$passed} {
    utl::error FLW 215 [format "%.2f%% of the pins and %.2f%% of the clock pins are annotated, at least 95%% are needed, for example %s" \
                            $share $clock_share [lindex $unannotated 0]]
}
