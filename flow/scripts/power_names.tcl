# ============================================================================
# power_names.tcl  Instance and net names for the power estimate
# ============================================================================

# Names that the netlist, the simulation's activity file and the power
# session share. Verilog keeps nets and instances in one name space, and the
# clock trunk's buffers carry the names of the nets they drive; the final
# stage renames them in its database, and a clock-tree database still has
# them. The activity file's reader takes a slash in a name for its divider
# whether escaped or not, so the slashes of the flat names, escaped in the
# database's names of the tree's buffers and plain elsewhere, become dots.
# Both are renamed in memory only, the same way in every session.
proc rename_for_activity {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] eq "NULL"} continue
        set new_name ${name}_buffer
        if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
            utl::error FLW 201 "cannot rename instance $name, $new_name is taken"
        }
        $inst rename $new_name
        incr renamed
    }

    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[string first / $name] < 0} continue
        set new_name [string map {\\/ . / .} $name]
        if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
            utl::error FLW 203 "cannot rename $name, $new_name is taken"
        }
        $object rename $new_name
        incr renamed
    }
    return $renamed
}
