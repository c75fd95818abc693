# ============================================================================
# power_sources.tcl  Feed points at the chip's assumed strap crossings
# ============================================================================

# The chip's TopMetal2 straps run east to west, one VDD and one VSS in every
# 100 um of height, VDD from 50 um above the core's south edge and VSS midway
# between, as the integration notes state. The block is fed where they cross
# its own TopMetal1 straps of the same net.
read_db $::env(POWER_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set strap_pitch  100.0
set first_strap  [dict create VDD 50.0 VSS 100.0]

set out [open $::env(POWER_TOML) w]
puts $out "# =============================================================================="
puts $out "# platte_sae.power.toml  Supply feed points, written by flow/scripts/power_sources.tcl"
puts $out "# =============================================================================="
puts $out ""
puts $out "# Generated from the power grid of the floorplan. Do not edit: run make power-sources."
puts $out ""
puts $out "\[power\]"

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 80 "no supply net $name"
    }

    # Strap centres
    set columns {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box getDY] < [$box getDX]} continue
            lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set columns [lsort -real -unique $columns]
    if {[llength $columns] < 2} {
        utl::error FLW 81 "$name has [llength $columns] TopMetal1 straps"
    }

    # Chip strap rows
    set rows {}
    set y [expr {[$core yMin] / double($dbu) + [dict get $first_strap $name]}]
    while {$y <= [$core yMax] / double($dbu)} {
        lappend rows $y
        set y [expr {$y + $strap_pitch}]
    }

    set points {}
    foreach y $rows {
        foreach x $columns {
            lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
        }
    }
    puts $out "sources.$name = \["
    puts $out "    [join $points ",\n    "],"
    puts $out "\]"
    utl::info FLW 82 "$name: [llength $columns] straps, [llength $rows] chip straps, [llength $points] feed points"
}
close $out
