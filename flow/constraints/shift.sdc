# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

source flow/constraints/clocks_shift.tcl
source flow/constraints/common.tcl

# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high
set_case_analysis 1 [get_ports test_mode]

# Share of a scan chain's period left to the tester
set scan_share 0.4

# Shift carries no lane data, so lane budgets count from the mean clock
# arrival like those of every other port
set lanes_from_pin 0

source flow/constraints/ports.tcl
source flow/constraints/crossings.tcl
