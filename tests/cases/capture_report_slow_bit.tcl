# ============================================================================
# capture_report_slow_bit.tcl  Bad lane 1 with one capture input delayed
# ============================================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
    if {[string match u_lane1/u_rx/beam0_capture* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    utl::error CHK 92 "no lane 1 capture flop found"
}

# Two delay cells between the flop and its port
set data_pin [$flop findITerm D]
set net [$data_pin getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$flop getLocation] x y
$data_pin disconnect
for {set stage 0} {$stage < 2} {incr stage} {
    set delay [odb::dbInst_create $block $master slow_bit_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block slow_bit_$stage]
    [$delay findITerm X] connect $net
}
$data_pin connect $net
utl::info CHK 93 "[$flop getName] takes its data through two delay cells"
write_db $::env(CASE_OUT)
