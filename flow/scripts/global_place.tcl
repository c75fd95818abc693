# ============================================================================
# global_place.tcl  Global placement and scan stitching
# ============================================================================

set build $::env(FLOW_BUILD)
read_db $build/pdn.odb
source flow/scripts/setup.tcl
source flow/scripts/scan.tcl
read_constraints flow/constraints/func.sdc

# Placement
global_placement -density $::env(PLACE_DENSITY) -skip_io -routability_driven

# Scan chains
# Chains are stitched on the placed flops, so each hop is short.
stitch_scan_chains

# Global placement leaves cells overlapping each other and the macro halos.
# A first legalization gives the floorplan checks real positions.
detailed_placement

# Constraint checks
check_constrained
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $build/global_place.odb
