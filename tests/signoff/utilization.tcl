# ============================================================================
# utilization.tcl  Utilization at the floorplan, placement and final layout
# ============================================================================

source flow/scripts/scan.tcl
file delete -force $::env(UTILIZATION_REPORT)

set plain [dict create]
foreach {flop twin} $::scan_twins { dict set plain $twin $flop }

# Cells and macros over the core, as initialize_floorplan counts them. Fill
# and decap cells are left out. With before_scan set, scan flops count at the
# area of the flops they replaced.
proc utilization {path before_scan} {
    global plain
    if {![file exists $path]} {
        utl::error CHK 1 "database $path is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu [$block getDefUnits]

    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set fill_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$before_scan && [dict exists $plain $name]} {
            set master [$db findMaster [dict get $plain $name]]
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER" || [string match *fill* $name] || [string match *decap* $name]} {
            set fill_area [expr {$fill_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0} {
        utl::error CHK 2 "$path has no core area"
    }
    odb::dbDatabase_destroy $db
    return [list $cells $cell_area $macro_area $fill_area $core_area \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The outline is fixed at release 1.0's, so the floorplan's figure on the
# netlist before scan is only reported against the planned one. Later stages
# are held to the ceiling (Platte-SAE Design Review, finding R12).
set planned $::env(CORE_UTILIZATION)
set ceiling $::env(MAX_UTILIZATION_PCT)

set stages [list \
    floorplan $::env(UTILIZATION_FLOORPLAN) 1 \
    placed    $::env(UTILIZATION_PLACED)    0 \
    final     $::env(UTILIZATION_FINAL)     0]

set lines {}
lappend lines [format "%-10s %7s %12s %12s %10s %12s %8s  %-16s %s" \
    stage cells "cells um2" "macros um2" "fill um2" "core um2" util limit result]
set failures 0
foreach {stage path before_scan} $stages {
    lassign [utilization $path $before_scan] cells cell_area macro_area fill_area core_area percent
    if {$stage eq "floorplan"} {
        set limit [format "planned %s%%" $planned]
        set result REPORT
    } else {
        set limit [format "at most %s%%" $ceiling]
        set result [expr {$percent <= $ceiling ? "PASS" : "FAIL"}]
    }
    if {$result eq "FAIL"} { incr failures }
    lappend lines [format "%-10s %7d %12.0f %12.0f %10.0f %12.0f %7.2f%%  %-16s %s" \
        $stage $cells $cell_area $macro_area $fill_area $core_area $percent $limit $result]
}
lappend lines "" "databases: [join [lmap {stage path before_scan} $stages { string cat $stage " " $path }] {, }]"
lappend lines "utilization [expr {$failures ? "FAIL" : "PASS"}]"

file mkdir [file dirname $::env(UTILIZATION_REPORT)]
set report [open $::env(UTILIZATION_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} {
    utl::error CHK 3 "$failures utilization figures are off their limits"
}
