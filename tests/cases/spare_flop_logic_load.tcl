# ============================================================================
# spare_flop_logic_load.tcl  Bad layout: a spare flop whose output also drives
# a gate
# ============================================================================
# The spare flop that ends a scan chain drives the chain's scan_out port, which
# the spare report counts as a scan input. Here the same net also drives an
# input of the flop's own NAND, which the report must refuse.

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set chosen ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_flop0$} [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    # Follow buffers and diodes to the port
    set reached {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$current getBTerms] { lappend reached [$bterm getName] }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    if {[llength [lsearch -all -inline -regexp $reached {^scan_out\[}]]} {
        set chosen $inst
        break
    }
}
if {$chosen eq ""} {
    puts "Error: no spare flop ends a scan chain"
    exit 1
}
regexp {^(spare_c[0-9]+)_} [$chosen getName] -> cluster
set nand [$block findInst ${cluster}_nand0]
set pin [$nand findITerm A]
set net [[$chosen findITerm Q] getNet]
$nand setDoNotTouch 0
$net setDoNotTouch 0
if {[$pin getNet] ne "NULL"} { [$pin getNet] setDoNotTouch 0 }
$pin disconnect
$pin connect $net
puts "[$chosen getName]/Q now also drives ${cluster}_nand0/A"
write_db $::env(CASE_OUT)
