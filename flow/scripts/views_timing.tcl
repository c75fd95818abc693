# ============================================================================
# views_timing.tcl  Liberty timing model of the routed block at one corner
# ============================================================================
# One corner is loaded per session: with both loaded, a model written for
# the fast corner carries the slow corner's clock-to-output, which would hide
# hold misses at the chip level. The constraints' driving cells and output
# load are left out, so that no arc carries a port driver's delay and no
# output table counts a load that the chip adds again. Each input keeps its
# driver's slew, from views_slews.tcl. The parasitics are those that the
# sign-off run extracted.

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
switch $corner {
    slow { set cell_suffix slow_1p08V_125C; set sram_suffix slow_1p08V_125C; set spef slow_1p08V_125C }
    fast { set cell_suffix fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C; set spef fast_1p32V_m40C }
    default { utl::error FLW 150 "unknown corner $corner" }
}

read_db $::env(FLOW_BUILD)/final/6_final.odb
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty -corner $corner ${sram_lib}_$sram_suffix.lib

# The port budgets count from the registers' mean clock arrival, so the
# parasitics come first.
read_spef -corner $corner $::env(SIGNOFF_SPEF_DIR)/$spef.spef

# The slews go in ahead of the constraints: a set_load after them crashed
# OpenROAD in its delay invalidation.
source $views/input_slews_$corner.tcl
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    incr ::drivers_left_out
}
rename set_load sdc_set_load
proc set_load {args} {
    incr ::loads_left_out
}
set ::drivers_left_out 0
set ::loads_left_out 0
utl::teeStringBegin
set ::clock_tree_built 1
source flow/constraints/func.sdc
set output [utl::teeStringEnd]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_load {}
rename sdc_set_load set_load
if {$::drivers_left_out == 0 || $::loads_left_out == 0} {
    utl::error FLW 152 "the constraints set no driving cell or no load, so the reading of them has changed"
}
utl::info FLW 154 "$::drivers_left_out set_driving_cell and $::loads_left_out set_load commands left out"
if {[regexp -line {^.*(STA-03\d\d|not found).*$} $output line]} {
    utl::error FLW 151 "the constraints name objects that do not exist: $line"
}

write_timing_model -scene $corner -library_name platte_sae_$corner -cell_name platte_sae \
    $views/platte_sae_$corner.lib
utl::info FLW 153 "timing model $views/platte_sae_$corner.lib written"
