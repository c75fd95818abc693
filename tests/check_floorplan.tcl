# ============================================================================
# check_floorplan.tcl  Floorplan, pin, scan and layer targets of the layout
# ============================================================================

source flow/scripts/scan.tcl

set failures 0
proc fail {id message} {
    global failures
    utl::warn FLW $id $message
    incr failures
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc area_of {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Utilization before scan, at the floorplan
# ----------------------------------------------------------------------------
# The outline is fixed, so this figure is only reported against the plan.
# Scan flops are counted at the area of the flops they replaced.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDefUnits]
set plain [dict create]
foreach {flop twin} $::scan_twins { dict set plain $twin $flop }

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $plain [$master getName]]} {
        set master [$floorplan_db findMaster [dict get $plain [$master getName]]]
    }
    set area [expr {$area + [area_of $master]}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
utl::info FLW 61 [format "utilization at the floorplan, before scan: %.1f%% (planned %s%%)" \
    $utilization $::env(CORE_UTILIZATION)]

# ----------------------------------------------------------------------------
# Placed utilization
# ----------------------------------------------------------------------------
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [area_of $master]}]
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
utl::info FLW 63 [format "placed utilization: %.1f%%" $utilization]
if {$utilization > $::env(MAX_UTILIZATION_PCT)} {
    fail 64 [format "placed utilization %.1f%% is above %s%%" $utilization $::env(MAX_UTILIZATION_PCT)]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Lane 0 is northmost, and each lane's even bank sits above its odd bank, R0
# over MX, with the channel between them.
set stripe [expr {($core_uy - $core_ly) / 4.0}]
set halo   [expr {round($::env(MACRO_HALO) * $dbu)}]
set banks  [dict create]
if {[llength $macros] != 8} {
    fail 65 "found [llength $macros] macros, not 8"
}
foreach inst $macros {
    if {![regexp {^u_lane([0-3])/u_ring/u_(even|odd)/u_macro$} [$inst getName] -> lane bank]} {
        fail 66 "macro [$inst getName] is not a ring bank"
        continue
    }
    dict set banks $lane,$bank $inst
    set box [$inst getBBox]
    if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
        fail 67 "[$inst getName] lies outside the core"
    }
    if {abs([um [expr {[$box xMin] - $core_lx}]] - $::env(MACRO_COLUMN_X)) > 1.0} {
        fail 68 [format "[$inst getName] starts %.1f um from the core's west edge" [um [expr {[$box xMin] - $core_lx}]]]
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set stripe_of [expr {int(($core_uy - $centre) / $stripe)}]
    if {$stripe_of != $lane} {
        fail 69 "[$inst getName] lies in stripe $stripe_of"
    }
    set expected [expr {$bank eq "even" ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        fail 70 "[$inst getName] is [$inst getOrient], not $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail 71 "[$inst getName] is not fixed"
    }
}
for {set lane 0} {$lane < 4} {incr lane} {
    if {![dict exists $banks $lane,even] || ![dict exists $banks $lane,odd]} continue
    set even [[dict get $banks $lane,even] getBBox]
    set odd  [[dict get $banks $lane,odd] getBBox]
    set channel [um [expr {[$even yMin] - [$odd yMax]}]]
    if {abs($channel - $::env(MACRO_CHANNEL)) > 4.0} {
        fail 72 [format "lane %d's channel is %.1f um" $lane $channel]
    }
}

# Keep-outs: no cell within the halo of a macro
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]
    set inside 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $lx && [$cell_box xMin] < $ux && [$cell_box yMax] > $ly && [$cell_box yMin] < $uy} {
            incr inside
        }
    }
    if {$inside} {
        fail 73 "$inside cells lie within the keep-out of [$inst getName]"
    }
}

# Lane capture flops: at the west edge, in their lane's stripe
set capture_depth [expr {round(40.0 * $dbu)}]
set capture_flops 0
foreach inst $cells {
    if {![regexp {^u_lane([0-3])/u_rx/} [$inst getName] -> lane] || ![[$inst getMaster] isSequential]} continue
    incr capture_flops
    set box [$inst getBBox]
    set stripe_of [expr {int(($core_uy - ([$box yMin] + [$box yMax]) / 2.0) / $stripe)}]
    if {[$box xMax] - $core_lx > $capture_depth || $stripe_of != $lane} {
        fail 92 [format "capture flop [$inst getName] reaches %.1f um from the core's west edge, in stripe %d" \
            [um [expr {[$box xMax] - $core_lx}]] $stripe_of]
    }
}
if {!$capture_flops} {
    fail 93 "no lane capture flops found"
}

# Blockages: hard ones between the stripes, a soft one in each channel
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft } else { incr hard }
}
if {$hard < 13 || $soft < 4} {
    fail 74 "found $hard hard and $soft soft placement blockages, not 13 and 4"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die [$block getDieArea]
proc side_of {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

set pin_x [dict create]
set pin_y [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        lane_*     { set expected west }
        out_*      { set expected east }
        s_axi_*    -
        axi_rst_n  -
        sync_in    { set expected north }
        default    { set expected south }
    }
    if {![llength [$bterm getBPins]]} {
        fail 75 "port $name has no pin"
        continue
    }
    set side [side_of $bterm]
    if {$side ne $expected} {
        fail 76 "port $name is on the $side side, not the $expected"
    }
    set box [$bterm getBBox]
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Lane groups centred on their stripes, and clocks first on the south edge
for {set lane 0} {$lane < 4} {incr lane} {
    set centre [expr {$core_uy - ($lane + 0.5) * $stripe}]
    foreach name [list lane_clk$lane lane_marker$lane "lane_data$lane\[15\]" "lane_data$lane\[0\]"] {
        if {abs([dict get $pin_y $name] - $centre) > $stripe / 2} {
            fail 77 "port $name lies outside stripe $lane"
        }
    }
}
set south {}
dict for {name x} $pin_x {
    if {[side_of [$block findBTerm $name]] eq "south"} { lappend south [list $name $x] }
}
set south [lsort -integer -index 1 $south]
if {[lsort [list [lindex $south 0 0] [lindex $south 1 0]]] ne {axi_clk core_clk}} {
    fail 78 "the first two south pins are [lindex $south 0 0] and [lindex $south 1 0]"
}

# ----------------------------------------------------------------------------
# Outline and pins of the committed abstract
# ----------------------------------------------------------------------------
# The chip's floorplan holds release 1.0's abstract, so the die and every
# pin, supply straps included, must lie exactly where the abstract has them.
proc from_um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

set channel [open $::env(CHECK_ABSTRACT)]
set abstract [read $channel]
close $channel

set size {}
set abstract_pins [dict create]
set pin ""
set layer ""
foreach line [split $abstract \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE  { set size [list [from_um [lindex $words 1]] [from_um [lindex $words 3]]] }
        PIN   { set pin [lindex $words 1]; dict set abstract_pins $pin {} }
        LAYER { set layer [lindex $words 1] }
        RECT  {
            if {$pin ne ""} {
                dict lappend abstract_pins $pin [list $layer {*}[lmap value [lrange $words 1 4] { from_um $value }]]
            }
        }
        END   { if {$pin ne "" && [lindex $words 1] eq $pin} { set pin "" } }
    }
}
if {$size eq "" || ![dict size $abstract_pins]} {
    fail 94 "$::env(CHECK_ABSTRACT) has no SIZE or no pins"
}

set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$outline ne [list 0 0 {*}$size]} {
    fail 95 [format "die is %s um, the abstract's is 0 0 %s um" \
        [lmap value $outline { um $value }] [lmap value $size { um $value }]]
}

set block_pins [dict create]
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set block_pins [$bterm getName] $boxes
}
foreach name [lsort -unique [concat [dict keys $abstract_pins] [dict keys $block_pins]]] {
    if {![dict exists $block_pins $name]} {
        fail 96 "pin $name of the abstract is not a port of the block"
        continue
    }
    if {![dict exists $abstract_pins $name]} {
        fail 97 "port $name is not in the abstract"
        continue
    }
    set expected [lsort [dict get $abstract_pins $name]]
    set found    [lsort [dict get $block_pins $name]]
    if {$found ne $expected} {
        set extra {}
        foreach box $found {
            if {$box ni $expected} { lappend extra $box }
        }
        set missing {}
        foreach box $expected {
            if {$box ni $found} { lappend missing $box }
        }
        set place [lindex $extra 0]
        set given [lindex $missing 0]
        fail 98 [format "pin %s has %d boxes off the abstract, first %s {%s} um, and lacks %d, first %s {%s} um" \
            $name [llength $extra] [lindex $place 0] [lmap value [lrange $place 1 4] { um $value }] \
            [llength $missing] [lindex $given 0] [lmap value [lrange $given 1 4] { um $value }]]
    }
}
utl::info FLW 99 "die and [dict size $abstract_pins] pins compared with $::env(CHECK_ABSTRACT)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from scan_in through SCD and Q to scan_out; it has one
# clock, and every scan flop is in exactly one chain.
# Repair may have put buffers and delay cells into a hop.
proc chain_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend sinks [list flop $inst]
        } elseif {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
            lappend sinks {*}[chain_sinks [[$inst findITerm X] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port $bterm] }
    }
    return $sinks
}

set visited [dict create]
for {set chain 0} {$chain < 9} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set edges {}
    set length 0
    set last ""
    set end ""
    while 1 {
        set next ""
        foreach sink [chain_sinks $net] {
            lassign $sink kind object
            if {$kind eq "flop"} {
                set next $object
            } elseif {[string match scan_out* [$object getName]]} {
                set end $object
            }
        }
        if {$next eq ""} break
        if {[dict exists $visited [$next getName]]} {
            fail 79 "[$next getName] is in two chains"
            break
        }
        dict set visited [$next getName] $chain
        lassign [clock_source [$next findITerm CLK]] clock falling
        if {$clock ni $clocks} { lappend clocks $clock }
        lappend edges $falling
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
    }
    if {$end eq "" || [$end getName] ne "scan_out\[$chain\]"} {
        fail 80 "chain $chain does not end on scan_out\[$chain\]"
    }
    if {$clocks ne [list [lindex $::chain_clocks $chain]]} {
        fail 81 "chain $chain has clocks {$clocks}, not [lindex $::chain_clocks $chain]"
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        fail 82 "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {[lsort -decreasing -integer $edges] ne $edges} {
        fail 83 "chain $chain has a falling-edge flop after a rising-edge one"
    }
    utl::info FLW 84 "chain $chain: $length flops on {$clocks}"
}
set scan_flops 0
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != [dict size $visited]} {
    fail 85 "[expr {$scan_flops - [dict size $visited]}] scan flops are in no chain"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_signal ne "TopMetal1"} {
    fail 86 "signals are routed up to $top_signal, not TopMetal1"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} { fail 87 "supply pin [$bterm getName] is on $layer" }
            } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
                fail 88 "pin [$bterm getName] is on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getName] eq "TopMetal2"} {
                fail 89 "[$net getName] has a wire on TopMetal2"
                break
            }
        }
    }
}

if {$failures} {
    utl::error FLW 90 "$failures floorplan checks failed"
}
utl::info FLW 91 "floorplan checks passed"
