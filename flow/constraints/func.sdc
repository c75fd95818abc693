# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================

source flow/constraints/clocks_func.tcl
source flow/constraints/common.tcl

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode low
set_case_analysis 0 [get_ports test_mode]

# Share of a scan chain's period left to the tester
set scan_share 0.2

# Lane budgets count from the pins
set lanes_from_pin 1

source flow/constraints/ports.tcl
source flow/constraints/crossings.tcl
