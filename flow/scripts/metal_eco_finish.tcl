# ============================================================================
# metal_eco_finish.tcl  Final database, DEF, netlists and constraints of the ECO
# ============================================================================

set build $::env(ECO_BUILD)
set stage_start [clock seconds]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $build/spliced.def
source flow/scripts/setup.tcl
set ::clock_tree_built 1
read_constraints $::env(ECO_BASE_SDC)

set block [ord::get_db_block]
file mkdir $build/final
set report [open $build/reports/metal_eco.txt a]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating} {
    utl::error FLW 350 "$floating supply pins are on no net"
}

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    utl::error FLW 351 "[llength $unrouted] nets have no wires, for example [lrange $unrouted 0 4]"
}

set list [open $build/touched.txt]
set touched [lsearch -all -inline -not [split [read $list] \n] ""]
close $list
set antennas {}
foreach name $touched {
    if {[check_antennas -net $name] > 0} { lappend antennas $name }
}
puts $report [format "final database: %d routed changed nets, %d over the antenna ratio" \
    [llength $touched] [llength $antennas]]
if {[llength $antennas]} {
    utl::error FLW 352 "changed nets over the antenna ratio: [join $antennas {, }]"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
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

puts $report [format "finish took %d s" [expr {[clock seconds] - $stage_start}]]
close $report
