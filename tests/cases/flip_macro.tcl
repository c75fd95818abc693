# ============================================================================
# flip_macro.tcl  Bad floorplan with one ring bank mirrored
# ============================================================================

read_db $::env(FLOW_BUILD)/global_place.odb
set macro [[ord::get_db_block] findInst u_lane1/u_ring/u_odd/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
write_db $::env(FLOW_BUILD)/cases/flipped.odb
