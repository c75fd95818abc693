# ============================================================================
# finish.tcl  Final database, DEF, netlists and constraints
# ============================================================================

set build $::env(FLOW_BUILD)
set stage_start [clock seconds]
read_db $build/route_eco.odb
source flow/scripts/setup.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc

set block [ord::get_db_block]
file mkdir $build/final

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# Fill and diodes came in during routing, so every supply pin is connected
# once more and the placement checked as it is streamed. global_connect skips
# dont_touch cells, and the clock tree's buffers reached this stage with
# their supply pins on no net, so those cells are released for the
# connection and held again after it.
set held {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend held $inst
            break
        }
    }
}
foreach inst $held { $inst setDoNotTouch 0 }
global_connect
foreach inst $held { $inst setDoNotTouch 1 }

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating} {
    utl::error FLW 124 "$floating supply pins are on no net"
}
utl::info FLW 125 "[llength $held] dont_touch cells connected to the supplies"
check_placement -verbose

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    utl::error FLW 120 "[llength $unrouted] nets have no wires, for example [lrange $unrouted 0 4]"
}

# Names shared by an instance and a net
# Verilog keeps nets and instances in one name space, and the clock trunk's
# buffers carry the names of the nets they drive, so those instances are
# renamed before any netlist is written.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    set new_name ${name}_buffer
    if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
        utl::error FLW 122 "cannot rename instance $name, $new_name is taken"
    }
    $inst rename $new_name
    incr renamed
}
utl::info FLW 123 "$renamed instances renamed apart from nets of the same name"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The netlist without supplies serves simulation and timing, and leaves out
# the fill cells, which have no signal pin. The one with supplies keeps
# every cell.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_db      $build/final/6_final.odb
write_def     $build/final/6_final.def
write_verilog -remove_cells $physical $build/final/6_final.v
write_verilog -include_pwr_gnd $build/final/6_final_pg.v
write_sdc     -no_timestamp $build/final/6_final.sdc

utl::info FLW 121 [format "finish took %d s" [expr {[clock seconds] - $stage_start}]]
