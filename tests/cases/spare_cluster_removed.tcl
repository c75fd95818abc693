# ============================================================================
# spare_cluster_removed.tcl  Bad layout without the central spare cluster
# ============================================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# The cluster whose first flop lies nearest the core's centre
set nearest ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_flop0$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list [string range [$inst getName] 0 end-6] $distance]
    }
}
set cluster [lindex $nearest 0]
foreach inst [$block getInsts] {
    if {![string match ${cluster}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
}
puts "removed $cluster"
write_db $::env(CASE_OUT)
