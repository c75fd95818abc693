# ============================================================================
# route_eco.tcl  Electrical repair on the routed database
# ============================================================================

set build $::env(FLOW_BUILD)
set stage_start [clock seconds]
read_db $build/detail_route.odb
source flow/scripts/setup.tcl
source flow/scripts/route_slack.tcl
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc

set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/reports/route_eco.txt w]

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------
# route_eco_misses.tcl found them on the extracted parasitics.
set list [open $build/route_eco_misses.txt]
set misses {}
foreach line [split [read $list] \n] {
    if {[string match "#*" $line]} {
        puts $report "before: [string range $line 2 end]"
    } elseif {[string trim $line] ne ""} {
        lappend misses [string trim $line]
        puts $report "  [string trim $line]"
    }
}
close $list

# Hold misses, each with its hold slack at the fast corner and its setup slack
# at the slow corner
set list [open $build/route_eco_hold.txt]
set holds {}
foreach line [split [read $list] \n] {
    if {[string match "#*" $line]} {
        puts $report "before: [string range $line 2 end]"
    } elseif {[regexp {^(\S+)\s+(\S+)\s+(\S+)$} [string trim $line] -> pin hold setup]} {
        lappend holds $pin $hold $setup
    } elseif {[string trim $line] ne ""} {
        utl::error FLW 176 "unread line in route_eco_hold.txt: $line"
    }
}
close $list

# Nets named in ECO_REROUTE_NETS (eco.mk) are routed again from nothing, for
# a rule that sign-off's deck finds and the router does not.
set named {}
foreach name $::env(ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        utl::error FLW 137 "ECO_REROUTE_NETS names $name, which is no routed signal net"
    }
    lappend named $net
    puts $report "  $name: named in ECO_REROUTE_NETS, routed again"
}

# Metal patches of ECO_PATCHES (eco.mk): a net, a layer and a rectangle in um,
# added to the net's wiring. Each fills a notch of the net's own metal, which
# leaves the rest of the layout as it is.
set patches $::env(ECO_PATCHES)
if {[llength $patches] % 6} {
    utl::error FLW 138 "ECO_PATCHES needs a net, a layer and four coordinates for each patch"
}
set dbu [$block getDefUnits]
proc apply_patch {block report name layer_name x1 y1 x2 y2} {
    set dbu [$block getDefUnits]
    set net [$block findNet $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || $layer eq "NULL"} {
        utl::error FLW 139 "ECO_PATCHES names $name on $layer_name, which is no routed net or no layer"
    }
    set box [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]
    lassign $box xl yl xh yh
    # The patch is anchored at its centre, on the 5 nm grid
    set cx [expr {(($xl + $xh) / 2) / 5 * 5}]
    set cy [expr {(($yl + $yh) / 2) / 5 * 5}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {$xl - $cx}] [expr {$yl - $cy}] [expr {$xh - $cx}] [expr {$yh - $cy}]
    $encoder end
    puts $report [format "  %s: %s patch %.3f %.3f %.3f %.3f added" $name $layer_name $x1 $y1 $x2 $y2]
}

# With no miss and no named net the routed database passes on with only its
# patches: any detailed route on it reroutes neighbours, the clock nets among
# them (runs r10 and r14).
if {![llength $misses] && ![llength $named] && ![llength $holds]} {
    foreach {name layer x1 y1 x2 y2} $patches {
        apply_patch $block $report $name $layer $x1 $y1 $x2 $y2
    }
    puts $report "no pin over a limit and no net named: the routed database passes on\
        with [expr {[llength $patches] / 6}] patches"
    close $report
    write_db $build/route_eco_unchecked.odb
    puts [exec cat $build/reports/route_eco.txt]
    exit
}
if {[llength $patches]} {
    utl::error FLW 143 "ECO_PATCHES apply only to a database that is not routed again"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each net with a miss keeps its driver's near loads. Its loads beyond
# ECO_REACH move to a buffer at the driver, which drives the long wire.
# Only the new buffers are legalized: every other placed cell is locked, and
# the nets whose pins changed or moved are routed again.
proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    return [lsort $pins]
}
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} { dict set pins_before [$net getName] [pin_list $net] }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set dbu   [$block getDefUnits]
set reach [expr {round($::env(ECO_REACH) * $dbu)}]
set nets {}
foreach name $misses {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
        utl::error FLW 135 "the miss at $name names no pin"
    }
    lappend nets [get_full_name [get_nets -of_objects $pin]]
}
set split 0
foreach name [lsort -unique $nets] {
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [$db_net isDoNotTouch]} {
        utl::error FLW 133 "net $name has a miss but no driver that the ECO may buffer"
    }
    lassign [pin_center [sta::sta_to_db_pin $driver]] driver_x driver_y
    set far {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lassign [pin_center [sta::sta_to_db_pin $load]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far $load }
    }
    if {![llength $far]} {
        utl::error FLW 134 "net $name has a miss but no load beyond $::env(ECO_REACH) um"
    }
    incr split
    insert_buffer -buffer_cell $::env(ECO_BUF) -net $net -load_pins $far \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
        -buffer_name eco_split_$split -net_name eco_split_net_$split
    puts $report [format "  %s: %d loads beyond %.0f um moved to eco_split_%d" $name [llength $far] $::env(ECO_REACH) $split]
}
puts $report "$split nets split"

# Each hold miss gets a delay cell ahead of its endpoint, at the endpoint. The
# cell's own delay at the slow corner must fit in the endpoint's setup slack.
set delayed 0
foreach {name hold setup} $holds {
    if {$setup < $::env(ECO_HOLD_SETUP_ROOM)} {
        utl::error FLW 175 "hold miss at $name has $setup ns of setup slack, less than ECO_HOLD_SETUP_ROOM"
    }
    set pin [get_pins $name]
    incr delayed
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
        -location [lmap v [pin_center [sta::sta_to_db_pin $pin]] {expr {double($v) / $dbu}}] \
        -buffer_name eco_hold_$delayed -net_name eco_hold_net_$delayed
    puts $report [format "  %s: %.4f ns of hold, delay cell eco_hold_%d" $name $hold $delayed]
}
puts $report "$delayed hold misses delayed"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]]} continue
    if {[lindex [dict get $cells_before [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set reroute [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_list $net]} {
        dict set reroute $name $net
    }
}
foreach net $named { dict set reroute [$net getName] $net }
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
    }
}
# The clock nets with the trunk's non-default rule are routed afresh too,
# except the spines. When the router rips up such a net's wiring
# read from the database, it can write it back open: in run r10 and in the
# first ECO of run r11 the pad net axi_clk_tap_pad10684, beside a changed
# net, came back with its Metal3 segment reduced to a point, and the router
# counted no violation.
# Routed from nothing, as in the detailed-route stage, these nets came out
# whole. The trunks and spines keep their wiring: routed afresh in the ECO
# (runs r11 and r12a, the sign-off parasitics of the latter read by the
# clock report), the axi_clk spine came out in 212 pieces on TopMetal1,
# Metal5 and Metal4, where the detailed route had laid one run on TopMetal1,
# and axi_clk reached its registers 0.159 ns after core_clk (0.019 before the
# ECO). Kept (run r12), they were rerouted too, the trunks on Metal3, but
# the match stayed within 0.1 ns (-0.034 slow, -0.053 fast). In run r21 the
# kept trunks came back open at the spine drivers, each with its last Metal5
# segment written as a point, so the trunks are now routed from nothing as
# well, along their held guides, and only the spines keep their wiring.
set fresh 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[string match *_clk_spine [$net getName]]} continue
    dict set reroute [$net getName] $net
    incr fresh
}
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report "[dict size $reroute] nets routed again, $fresh of them clock nets with a non-default rule,\
    $moved cells new, resized or moved"
global_route -end_incremental
# The incremental route writes new guides, and in run r10 the router then
# took core_clk's spine off TopMetal1 when it rerouted it beside a changed
# net. The trunks and spines get their held guides back, as after global
# routing. The router runs in route_eco_route.tcl and reads them from the
# database, as in the detailed-route stage.
source flow/scripts/clock_guides.tcl
hold_clock_nets_to_layers

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $build/route_eco_edited.odb
puts $report [format "edits took %d s" [expr {[clock seconds] - $stage_start}]]
close $report
puts [exec cat $build/reports/route_eco.txt]
