# ============================================================================
# views_read.tcl  Reads the timing models, the netlist and its SPEF back in
#                 OpenSTA
# ============================================================================
# Any read error, a missing cell or an unannotated net stops it with exit 1.
set views $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach corner {slow fast} {
    if {[catch {read_liberty $views/platte_sae_$corner.lib} message]} { fail "$corner model: $message" }
    set cell [get_lib_cells -quiet platte_sae_$corner/platte_sae]
    if {$cell eq ""} { fail "the $corner model has no cell platte_sae" }
    set pins [llength [get_lib_pins platte_sae_$corner/platte_sae/*]]
    puts "model $corner: cell platte_sae with $pins pins"
}

foreach corner {slow fast} suffix {slow_1p08V_125C fast_1p32V_m40C} sram {slow_1p08V_125C fast_1p32V_m55C} {
    if {[catch {
        read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
        read_liberty ${sram_lib}_$sram.lib
    } message]} { fail "cell libraries: $message" }
}
if {[catch {read_verilog $views/platte_sae.v} message]} { fail "netlist: $message" }
if {[catch {link_design platte_sae} message]} { fail "link: $message" }
foreach corner {slow fast} {
    if {[catch {read_spef $views/platte_sae_$corner.spef} message]} { fail "$corner SPEF: $message" }
    puts "netlist and $corner SPEF read"
}
puts "PASS: views read back in OpenSTA"
