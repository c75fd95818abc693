# ============================================================================
# metal_eco_route.tcl  Routing of the changed nets alone, read from DEF
# ============================================================================
# The router crashes on the routed database, so this session reads the
# patched DEF. The router also moves neighbouring wires, clock nets among
# them, whatever their wire type or dont_touch flag. Every net but the
# changed ones is therefore made special here, its wires turned into special
# wiring of exactly the same shapes, and only the changed nets are routed.
# Their wiring goes back into the patched DEF in metal_eco_splice.py.

set build $::env(ECO_BUILD)
set stage_start [clock seconds]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $build/patched.def

set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/reports/metal_eco.txt a]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set list [open $build/touched.txt]
set touched [dict create]
foreach name [split [read $list] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 320 "changed net $name is not in the patched DEF"
    }
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 321 "changed net $name still has wiring in the patched DEF"
    }
    dict set touched $name $net
}
close $list
if {![dict size $touched]} {
    utl::error FLW 322 "the change list touches no net"
}
puts $report "[dict size $touched] changed nets"

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# The wire path iterator gives every segment and via but leaves out the
# RECT patches that the router adds for minimum area. Those are read from the
# wire's opcodes (14 is a RECT, followed by its four offsets from the current
# point) and placed where the decoder meets them.
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set piece  [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
            utl::error FLW 323 "net [$net getName] of the base database has no wiring"
        }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]

    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
    }

    set rects {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend rects [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
        }
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set rects [lassign $rects rect]
            lassign $rect dx1 dy1 dx2 dy2
            odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
            incr boxes
        }
    }
    if {[llength $rects]} {
        utl::error FLW 324 "net [$net getName]: [llength $rects] patches were not placed"
    }

    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts $report [format "%d nets held as special wiring, %d shapes, took %d s" \
    $held $boxes [expr {[clock seconds] - $stage_start}]]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Layer range and adjustments as the base database had them, read back by
# metal_eco_apply.tcl. The global route may report overflow where the held
# wiring fills a gcell. The detailed router's own count decides.
source $build/layers.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc route_touched {report title} {
    set start [clock seconds]
    global_route -allow_congestion -verbose
    utl::teeStringBegin
    set failed [catch {detailed_route \
        -output_drc           $::env(ECO_BUILD)/reports/metal_eco_drc.rpt \
        -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
        -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 325 "$title: $message"
    }
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $output]
    if {![llength $counts]} {
        utl::error FLW 326 "$title: the router reported no violation count"
    }
    set violations [lindex $counts end]
    puts $report [format "%s: %d violations, took %d s" $title $violations [expr {[clock seconds] - $start}]]
    flush $report
    return $violations
}

set violations [route_touched $report "route of the changed nets"]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Only spare diodes may repair a violation. Each violating net gets the free
# spare diode nearest to one of its input pins, and every changed net is
# routed again. A net that still violates, or finds no free diode, stops the
# stage, since a new diode would be a new cell.
proc antenna_nets {names} {
    set violating {}
    foreach name $names {
        if {[check_antennas -net $name] > 0} { lappend violating $name }
    }
    return $violating
}

set antennas [antenna_nets [dict keys $touched]]
puts $report "[llength $antennas] changed nets over the antenna ratio"
set diodes [open $build/diodes.txt w]
if {[llength $antennas]} {
    set free {}
    foreach inst [$block getInsts] {
        if {![string match spare_c* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $::env(ANTENNA_DIODE)} continue
        if {[[$inst findITerm A] getNet] eq "NULL"} { lappend free $inst }
    }
    foreach name $antennas {
        set net [$block findNet $name]
        set best ""
        set best_distance 0
        foreach inst $free {
            lassign [$inst getLocation] x y
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set box [$iterm getBBox]
                set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            close $diodes
            utl::error FLW 327 "net $name is over the antenna ratio and no free spare diode is left"
        }
        [$best findITerm A] connect $net
        set free [lsearch -all -inline -not -exact $free $best]
        puts $diodes "$name [$best getName]"
        puts $report [format "  %s: %s connected, %.1f um from a load" $name [$best getName] \
            [expr {double($best_distance) / [$block getDefUnits]}]]
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set violations [route_touched $report "route with spare diodes"]
    set antennas [antenna_nets [dict keys $touched]]
}
close $diodes
if {[llength $antennas]} {
    utl::error FLW 328 "nets still over the antenna ratio with spare diodes: [join $antennas {, }]"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set unrouted {}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {$violations || [llength $unrouted]} {
    close $report
    write_def $build/routed_failed.def
    utl::error FLW 329 "the route left $violations violations and [llength $unrouted] nets without wiring"
}
write_def $build/routed.def
puts $report [format "route took %d s" [expr {[clock seconds] - $stage_start}]]
close $report
puts [exec cat $build/reports/metal_eco.txt]
