# ============================================================================
# spares.tcl  Spare cell clusters for metal-only changes
# ============================================================================
# Sourced by global_place.tcl after global placement, ahead of scan
# stitching and tie sharing. Every cluster holds the same mix. Its inputs are
# tied by its own tie cells and its outputs are left open, but the flops'
# scan pins, which the chains take like any flop's. Clusters are placed fixed
# on free sites, and legalization then moves the design's cells off them.

# Mix: role, cell, tie level of the inputs
set spare_mix {
    flop0  sg13g2_sdfrbpq_1      hi
    diode0 sg13g2_antennanp      -
    tiehi0 sg13g2_tiehi          -
    nand0  sg13g2_nand2_1        hi
    nor0   sg13g2_nor2_1         lo
    xor0   sg13g2_xor2_1         lo
    tielo0 sg13g2_tielo          -
    mux0   sg13g2_mux2_1         lo
    aoi0   sg13g2_a21oi_1        lo
    oai0   sg13g2_o21ai_1        lo
    tielo1 sg13g2_tielo          -
    inv0   sg13g2_inv_1          lo
    buf0   sg13g2_buf_4          lo
    delay0 sg13g2_dlygate4sd3_1  lo
    diode1 sg13g2_antennanp      -
}
# One flop a cluster: with two, the spare flops and their trees took 4.6 mW
# of the workload's power (first run of r21, 55.67 mW against 55.0). The flop
# stays free for timing repair and ends the shorter row, so that a repair that
# sizes it up pushes a movable neighbour rather than a fixed spare cell.
set spare_rows {{diode0 tiehi0 nand0 nor0 flop0} {xor0 tielo0 mux0 aoi0 oai0 tielo1 inv0 buf0 delay0 diode1}}

set spare_db    [ord::get_db]
set spare_pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set spare_reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------
# Macros with their halos, placement blockages and the lane regions are
# taken out. A lane's own cluster goes into its write region.
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc spare_masters {} {
    set masters [dict create]
    foreach {role cell tie} $::spare_mix { dict set masters $role $cell }
    return $masters
}

set spare_width 0
foreach names $spare_rows {
    set width 0
    foreach role $names {
        set master [$spare_db findMaster [dict get [spare_masters] $role]]
        if {$master eq "NULL"} {
            utl::error FLW 180 "spare cell [dict get [spare_masters] $role] is not in the library"
        }
        incr width [$master getWidth]
    }
    set spare_width [expr {max($spare_width, $width)}]
}
set spare_height [expr {[llength $spare_rows] * $row_height}]

proc overlaps {lx ly ux uy boxes} {
    foreach box $boxes {
        lassign $box box_lx box_ly box_ux box_uy
        if {$lx < $box_ux && $ux > $box_lx && $ly < $box_uy && $uy > $box_ly} { return 1 }
    }
    return 0
}

# Lower-left corner of a free cluster site near a point, or an empty list.
# Candidates step out in rows and half-widths up to the given distance.
proc free_site {x y distance within} {
    global core_lx core_ly core_ux core_uy row_height site_width spare_width spare_height
    global blocked spare_boxes row_orient
    set best ""
    set step_x [expr {max($site_width, $spare_width / 2 / $site_width * $site_width)}]
    set steps_x [expr {$distance / $step_x + 1}]
    set steps_y [expr {$distance / $row_height + 1}]
    lassign $within within_lx within_ly within_ux within_uy
    for {set dy -$steps_y} {$dy <= $steps_y} {incr dy} {
        for {set dx -$steps_x} {$dx <= $steps_x} {incr dx} {
            set lx [expr {$core_lx + ($x - $spare_width / 2 - $core_lx) / $site_width * $site_width + $dx * $step_x}]
            set ly [expr {$core_ly + int(round(double($y - $spare_height / 2 - $core_ly) / $row_height)) * $row_height \
                          + $dy * $row_height}]
            set ux [expr {$lx + $spare_width}]
            set uy [expr {$ly + $spare_height}]
            if {$lx < $within_lx || $ly < $within_ly || $ux > $within_ux || $uy > $within_uy} continue
            if {![dict exists $row_orient $ly] || ![dict exists $row_orient [expr {$uy - $row_height}]]} continue
            set moved [expr {abs($lx + $spare_width / 2 - $x) + abs($ly + $spare_height / 2 - $y)}]
            if {$moved > $distance} continue
            if {$best ne "" && $moved >= [lindex $best 2]} continue
            if {[overlaps $lx $ly $ux $uy $blocked] || [overlaps $lx $ly $ux $uy $spare_boxes]} continue
            set best [list $lx $ly $moved]
        }
    }
    return [lrange $best 0 1]
}

# ----------------------------------------------------------------------------
# Registers and their clocks
# ----------------------------------------------------------------------------
# A cluster's flops take core_clk or axi_clk, whichever clocks more registers
# within the reach of its centre, found on a grid of bins. Lane clocks are
# left to the clusters in the lane strips: spare flops in the channels pulled
# lane 0's write branch buffer 69 um east, and its lane_clk0 net then broke
# the antenna rule (first attempt of run r21).
set registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [lindex [clock_source [$inst findITerm CLK]] 0] [$inst getName]]
}
set register_bins [dict create]
foreach register $registers {
    lassign $register x y
    dict lappend register_bins [expr {$x / $spare_reach}],[expr {$y / $spare_reach}] $register
}

proc nearby_registers {x y} {
    global register_bins spare_reach
    set near {}
    set bin_x [expr {$x / $spare_reach}]
    set bin_y [expr {$y / $spare_reach}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
            if {![dict exists $register_bins $key]} continue
            foreach register [dict get $register_bins $key] {
                lassign $register register_x register_y
                if {abs($register_x - $x) + abs($register_y - $y) <= $spare_reach} { lappend near $register }
            }
        }
    }
    return $near
}

proc majority_clock {x y} {
    set counts [dict create]
    foreach register [nearby_registers $x $y] {
        if {[lindex $register 2] in {core_clk axi_clk}} { dict incr counts [lindex $register 2] }
    }
    set best core_clk
    set most 0
    dict for {clock count} $counts {
        if {$count > $most} { set best $clock; set most $count }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set spare_boxes {}
set spare_clusters {}

proc add_cluster {lx ly clock group} {
    global block spare_db spare_mix spare_rows spare_boxes spare_clusters row_orient
    global spare_width spare_height row_height scan_enable
    set index [llength $spare_clusters]
    set prefix [format spare_c%03d_ $index]
    set orient [dict get $row_orient $ly]

    # Cells
    set cells [dict create]
    set row_y $ly
    foreach names $spare_rows {
        set x $lx
        set row_orientation [dict get $row_orient $row_y]
        foreach role $names {
            set master [$spare_db findMaster [dict get [spare_masters] $role]]
            set inst [odb::dbInst_create $block $master $prefix$role]
            $inst setOrient $row_orientation
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            if {$group ne ""} { $group addInst $inst }
            dict set cells $role $inst
            incr x [$master getWidth]
        }
        incr row_y $row_height
    }

    # Ties
    # One tiehi serves the flop and the NAND, two tielo the rest, each at most
    # eight loads.
    set tie_nets [dict create]
    set tie_loads [dict create hi {} lo {}]
    foreach {role cell level} $spare_mix {
        if {$level eq "-"} continue
        set inst [dict get $cells $role]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SCE SCD}} continue
            dict lappend tie_loads $level $iterm
        }
    }
    foreach {level ties} {hi {tiehi0} lo {tielo0 tielo1}} {
        set loads [dict get $tie_loads $level]
        set share [expr {([llength $loads] + [llength $ties] - 1) / [llength $ties]}]
        if {$share > $::env(TIE_FANOUT)} {
            utl::error FLW 181 "$prefix ties would drive $share loads, above $::env(TIE_FANOUT)"
        }
        set tie_index 0
        foreach tie $ties {
            set tie_inst [dict get $cells $tie]
            set net [odb::dbNet_create $block $prefix${level}$tie_index]
            [lindex [$tie_inst getITerms] [lsearch -exact [lmap iterm [$tie_inst getITerms] {$iterm isOutputSignal}] 1]] connect $net
            foreach iterm [lrange $loads [expr {$tie_index * $share}] [expr {($tie_index + 1) * $share - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr tie_index
        }
    }

    # Flop clocks and scan enable
    set clock_net [$block findNet $clock]
    foreach role {flop0} {
        set flop [dict get $cells $role]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect $scan_enable
    }

    lappend spare_boxes [list $lx $ly [expr {$lx + $spare_width}] [expr {$ly + $spare_height}]]
    lappend spare_clusters [list $prefix $clock [expr {$lx + $spare_width / 2}] [expr {$ly + $spare_height / 2}]]
}

# Staggered grid
# Rows one pitch apart, clusters two pitches apart along a row and shifted by
# one pitch from row to row. The Manhattan distance from any point to the
# nearest node is then at most one pitch. A node with no register within a
# pitch is left out, since every register's nearest node has it within one.
set grid_ly [expr {$core_ly + $spare_pitch / 2}]
set grid_rows [expr {($core_uy - $grid_ly) / $spare_pitch + 1}]
set core_box [list $core_lx $core_ly $core_ux $core_uy]
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set y [expr {$grid_ly + $grid_row * $spare_pitch}]
    set x [expr {$core_lx + $spare_pitch / 2 + ($grid_row % 2) * $spare_pitch}]
    for {} {$x < $core_ux} {incr x [expr {2 * $spare_pitch}]} {
        if {![llength [nearby_registers $x $y]]} continue
        set site [free_site $x $y [expr {$spare_pitch / 2}] $core_box]
        if {![llength $site]} continue
        lassign $site lx ly
        add_cluster $lx $ly [majority_clock $x $y] ""
    }
}
set grid_clusters [llength $spare_clusters]

# Register file and AXI slave
# A cluster at the centre of each quarter of the unit's cells, split at the
# median x and y, where none lies within half a pitch.
foreach unit $::env(SPARE_UNITS) {
    set points {}
    foreach inst [$block getInsts] {
        if {![string match $unit/* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $points]} {
        utl::error FLW 182 "no cells of $unit for its spare clusters"
    }
    set middle_x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] [expr {[llength $points] / 2}]]
    set middle_y [lindex [lsort -integer [lmap point $points {lindex $point 1}]] [expr {[llength $points] / 2}]]
    foreach quarter {0 1 2 3} {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach point $points {
            lassign $point x y
            if {($x >= $middle_x) != ($quarter % 2) || ($y >= $middle_y) != ($quarter / 2)} continue
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {!$count} continue
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set taken 0
        foreach cluster $spare_clusters {
            if {abs([lindex $cluster 2] - $x) + abs([lindex $cluster 3] - $y) < $spare_pitch / 2} { set taken 1 }
        }
        if {$taken} continue
        set site [free_site $x $y $spare_pitch $core_box]
        if {[llength $site]} { add_cluster {*}$site [majority_clock $x $y] "" }
    }
}
set unit_clusters [expr {[llength $spare_clusters] - $grid_clusters}]

# Lane strips
# One cluster in each lane's write region, on that lane's clock.
for {set lane 0} {$lane < 4} {incr lane} {
    set region [$block findRegion lane${lane}_write]
    set box [lindex [$region getBoundaries] 0]
    set within [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set saved $blocked
    set blocked {}
    foreach other $saved {
        if {$other ne $within} { lappend blocked $other }
    }
    set site [free_site [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {[$box getDX] + [$box getDY]}] $within]
    set blocked $saved
    if {![llength $site]} {
        utl::error FLW 183 "lane $lane's write region has no room for a spare cluster"
    }
    add_cluster {*}$site lane_clk$lane [$block findGroup lane${lane}_write]
}

# Registers out of reach
# Any register beyond the reach of every cluster gets a cluster of its own
# near it, so that the reach holds where macros and regions broke the grid.
set cover_clusters 0
foreach register [lsort -integer -index 0 $registers] {
    lassign $register x y clock
    if {![string match core_clk $clock] && ![string match axi_clk $clock]} continue
    set covered 0
    foreach cluster $spare_clusters {
        if {abs([lindex $cluster 2] - $x) + abs([lindex $cluster 3] - $y) <= $spare_reach} { set covered 1; break }
    }
    if {$covered} continue
    set site [free_site $x $y $spare_reach $core_box]
    if {![llength $site]} {
        utl::warn FLW 184 "no free site for a spare cluster within reach of [lindex $register 3]"
        continue
    }
    add_cluster {*}$site [majority_clock $x $y] ""
    incr cover_clusters
}

set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr spare_cells }
}
# Supplies, and no repair, sizing or buffer removal on the spares. The flops
# stay free, since a dont_touch flop stops the tree builder (ODB-0370) and
# hold repair on the scan path into it (RSZ-3009). The spare report finds any
# flop that repair resized.
global_connect
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

utl::info FLW 185 [format "%d spare clusters (%d grid, %d unit, 4 lane, %d cover), %d cells" \
    [llength $spare_clusters] $grid_clusters $unit_clusters $cover_clusters $spare_cells]
