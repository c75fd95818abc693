# ============================================================================
# setup.tcl  Libraries, corners and checks shared by every stage
# ============================================================================

set_thread_count $::env(NUM_CORES)

# Libraries at both corners
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name    RM_IHPSG13_2P_512x32_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib

# Constraints
# OpenSTA only warns about a name that matches nothing, and the constraint is
# then silently lost. The warnings are captured here and stop the stage.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 [list source $sdc]} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "reading $sdc failed: $message"
    }
    set unmatched [regexp -all -inline -line {^.*STA-03\d\d\].* not found.*$} $output]
    if {[llength $unmatched]} {
        utl::error FLW 2 "$sdc names objects that do not exist:\n[join $unmatched \n]"
    }
}

proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set output [utl::teeStringEnd]
    if {[string trim $output] ne ""} {
        utl::error FLW 3 "check_setup found unconstrained or unclocked logic"
    }
    utl::redirectStringBegin
    report_checks -unconstrained -format end -path_delay max -group_path_count 20
    set output [utl::redirectStringEnd]
    if {[regexp {group unconstrained} $output]} {
        utl::error FLW 4 "report_checks -unconstrained lists unconstrained paths"
    }
}

# Parasitic estimates
source $platform_dir/setRC.tcl
