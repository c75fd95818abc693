# ============================================================================
# clock_report_late_leaf.tcl  Bad tree with one AXI register clocked late
# ============================================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
    if {[string match u_axi_slave/* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    utl::error CHK 90 "no AXI slave register found"
}

# Twelve small buffers between the register and its leaf net
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster sg13g2_buf_1]
lassign [$flop getLocation] x y
# The flow holds the clock nets; the bad case lifts that on this one net
$net setDoNotTouch 0
$clock_pin disconnect
for {set stage 0} {$stage < 12} {incr stage} {
    set buffer [odb::dbInst_create $block $master late_leaf_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_leaf_$stage]
    [$buffer findITerm X] connect $net
}
$clock_pin connect $net
utl::info CHK 91 "[$flop getName] is clocked through 12 more buffers"
write_db $::env(CASE_OUT)
