# ============================================================================
# move_capture_flop.tcl  Bad placement with one capture flop moved east
# ============================================================================

read_db $::env(FLOW_BUILD)/global_place.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDefUnits]
foreach inst [$block getInsts] {
    if {[string match u_lane2/u_rx/* [$inst getName]] && [[$inst getMaster] isSequential]} break
}
set box [$inst getBBox]
$inst setLocation [expr {[$core xMax] - 100 * $dbu}] [$box yMin]
write_db $::env(FLOW_BUILD)/cases/capture_moved.odb
