# ============================================================================
# open_net.tcl  Bad routed database with one signal net's wiring removed
# ============================================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The first signal net by name that has wiring and at least two loads
set chosen ""
foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] < 3} continue
    set chosen $net
    break
}
if {$chosen eq ""} {
    utl::error CHK 95 "no routed signal net with two loads found"
}
odb::dbWire_destroy [$chosen getWire]
utl::info CHK 96 "wiring of [$chosen getName] removed"
write_db $::env(CASE_OUT)
