# ============================================================================
# power_netlist.tcl  Gate-level netlist of a stage for the power estimate
# ============================================================================

set database $::env(ESTIMATE_DB)
if {![file exists $database]} {
    utl::error FLW 200 "database $database is missing"
}
read_db $database
source flow/scripts/power_names.tcl
utl::info FLW 202 "[rename_for_activity] names changed for the simulation"

# Cells without signal pins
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
write_verilog -remove_cells $physical $::env(ESTIMATE_NETLIST)
