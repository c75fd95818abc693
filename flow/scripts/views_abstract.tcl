# ============================================================================
# views_abstract.tcl  LEF abstract of the routed block
# ============================================================================
# Pins on the edges that the interface specification gives, obstructions over
# every layer that the block uses. The supply grid ends on TopMetal1 and no
# signal routes above it, so TopMetal2 stays free for the chip's straps; the
# stage stops if the abstract blocks it.

read_db $::env(FLOW_BUILD)/final/6_final.odb
set lef $::env(VIEWS_DIR)/platte_sae.lef
write_abstract_lef -bloat_occupied_layers $lef
set text [read [open $lef]]
if {[regexp {LAYER TopMetal2} $text]} {
    utl::error FLW 155 "the abstract uses TopMetal2, which the chip's straps need"
}
utl::info FLW 156 "abstract $lef written"
