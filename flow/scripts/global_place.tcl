# ============================================================================
# global_place.tcl  Global placement, scan stitching and tie sharing
# ============================================================================

set build $::env(FLOW_BUILD)
read_db $build/pdn.odb
source flow/scripts/setup.tcl
source flow/scripts/scan.tcl
source flow/scripts/share_ties.tcl
read_constraints flow/constraints/func.sdc

# Placement
global_placement -density $::env(PLACE_DENSITY) -skip_io -routability_driven

# Scan chains
# Chains are stitched on the placed flops, so each hop is short.
stitch_scan_chains

# Tie sharing
share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# Global placement leaves cells overlapping each other and the macro halos,
# and the shared ties sit at their loads' centroids. A first legalization
# gives the floorplan checks real positions.
detailed_placement

# Constraint checks
check_constrained
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $build/global_place.odb
