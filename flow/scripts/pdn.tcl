# ============================================================================
# pdn.tcl  Power grid ending on TopMetal1, with macro straps
# ============================================================================

set build $::env(FLOW_BUILD)
read_db $build/floorplan.odb
source flow/scripts/setup.tcl

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .*u_macro -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The block's supply pins are the vertical TopMetal1 straps. TopMetal2 is left
# to the chip, whose straps cross these at integration. The Metal1 rails reach
# TopMetal1 through via stacks that pass Metal2 to Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 15.0 -spacing 25.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The SRAM's VDD!, VDDARRAY! and VSS! pins run upright on Metal4, and the short
# VDD! pins cover only the 47 um next to the signal pins. Metal5 straps at a
# 20 um pitch cross every one of them, and TopMetal1 joins them to the core grid.
define_pdn_grid -name sram -macro -cells $sram_name -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            utl::warn FLW 50 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr floating
        }
    }
}
if {$floating} {
    utl::error FLW 51 "$floating supply pins are unconnected"
}

foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net -floorplanning} message]
    set output [utl::teeStringEnd]
    if {$failed || [regexp -nocase {unconnected|not connected|floating} $output]} {
        utl::error FLW 52 "$net does not reach every supply pin: $message"
    }
}

write_db $build/pdn.odb
