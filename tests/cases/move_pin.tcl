# ============================================================================
# move_pin.tcl  Bad placed database with one lane clock pin moved
# ============================================================================
# lane_clk1 moves half a pitch north along the west edge. It stays on its side,
# in its stripe and on the Metal3 tracks, so only the comparison with the
# committed abstract can find it.

read_db $::env(FLOW_BUILD)/global_place.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set box   [[$block findBTerm lane_clk1] getBBox]
set x     [expr {[$box xMin] / double($dbu)}]
set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 5.04}]
place_pin -pin_name lane_clk1 -layer Metal3 -pin_size {1.0 0.3} -force_to_die_boundary -location [list $x $y]
write_db $::env(FLOW_BUILD)/cases/pin_moved.odb
