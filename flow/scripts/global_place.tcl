# ============================================================================
# global_place.tcl  Global placement, regions, spares, scan and ties
# ============================================================================

set build $::env(FLOW_BUILD)
read_db $build/pdn.odb
source flow/scripts/setup.tcl
source flow/scripts/scan.tcl
source flow/scripts/share_ties.tcl
read_constraints flow/constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Placement
global_placement -density $::env(PLACE_DENSITY) -skip_io -routability_driven

# ----------------------------------------------------------------------------
# Lane regions
# ----------------------------------------------------------------------------
# Each lane gets two fences in the lane strip over its west pin group, the
# capture flops at the pins and the lane-domain write logic east of them.
# They are made after global placement, since global placement with these
# small regions stops at its first step (GPL-0304). Their cells are pulled
# to the nearest point of their fence, and legalization places them inside.
set core       [$block getCoreArea]
set core_lx    [$core xMin]
set core_ly    [$core yMin]
set core_ux    [$core xMax]
set core_uy    [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo       [expr {round($::env(MACRO_HALO) * $dbu)}]

set column_lx $core_ux
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_lx [expr {min($column_lx, [[$inst getBBox] xMin] - $halo)}]
    }
}
set capture_depth [expr {int($::env(LANE_CAPTURE_DEPTH) * $dbu / $site_width) * $site_width}]
set region_margin [expr {round($::env(LANE_REGION_MARGIN) * $dbu)}]
set strip_ux      [expr {$core_lx + ($column_lx - $core_lx) / $site_width * $site_width - $site_width}]

proc snap_row {y} {
    upvar core_ly core_ly row_height row_height
    return [expr {$core_ly + round(double($y - $core_ly) / $row_height) * $row_height}]
}

# Cells of a lane that drive a macro pin
proc drives_macro {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {[[[$sink getInst] getMaster] isBlock]} { return 1 }
        }
    }
    return 0
}

proc fence {inst group lx ly ux uy} {
    $group addInst $inst
    set box [$inst getBBox]
    set x [expr {max($lx, min([$box xMin], $ux - [$box getDX]))}]
    set y [expr {max($ly, min([$box yMin], $uy - [$box getDY]))}]
    $inst setLocation $x $y
}

for {set lane 0} {$lane < 4} {incr lane} {
    set pins_ly $core_uy
    set pins_uy $core_ly
    foreach bterm [$block getBTerms] {
        if {![regexp {^lane_[a-z]+([0-9])} [$bterm getName] -> pin_lane] || $pin_lane != $lane} continue
        set box [$bterm getBBox]
        set pins_ly [expr {min($pins_ly, [$box yMin])}]
        set pins_uy [expr {max($pins_uy, [$box yMax])}]
    }
    if {$pins_uy <= $pins_ly} {
        utl::error FLW 48 "lane $lane has no west pins"
    }
    set region_ly [snap_row [expr {max($core_ly, $pins_ly - $region_margin)}]]
    set region_uy [snap_row [expr {min($core_uy, $pins_uy + $region_margin)}]]
    set capture_ux [expr {$core_lx + $capture_depth}]

    set capture [odb::dbRegion_create $block lane${lane}_capture]
    $capture setRegionType EXCLUSIVE
    odb::dbBox_create $capture $core_lx $region_ly $capture_ux $region_uy
    set capture_group [odb::dbGroup_create $capture lane${lane}_capture]

    set write [odb::dbRegion_create $block lane${lane}_write]
    $write setRegionType EXCLUSIVE
    odb::dbBox_create $write $capture_ux $region_ly $strip_ux $region_uy
    set write_group [odb::dbGroup_create $write lane${lane}_write]

    # The write port's pins lie along the channel, up to 700 um from the strip,
    # so the falling-edge flops that drive them stay free to sit in the channel.
    set members [dict create capture 0 write 0 channel 0]
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master] || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} continue
        if {[string match u_lane$lane/u_rx/* $name]} {
            fence $inst $capture_group $core_lx $region_ly $capture_ux $region_uy
            dict incr members capture
        } elseif {[string match u_lane$lane/u_ring_wr/* $name]} {
            if {[drives_macro $inst]} {
                dict incr members channel
                continue
            }
            fence $inst $write_group $capture_ux $region_ly $strip_ux $region_uy
            dict incr members write
        }
    }
    if {![dict get $members capture]} {
        utl::error FLW 49 "lane $lane has no capture cells"
    }
    utl::info FLW 53 [format "lane %d regions, %.1f to %.1f um: %d capture cells, %d write cells, %d write port drivers left free" \
        $lane [expr {double($region_ly - $core_ly) / $dbu}] [expr {double($region_uy - $core_ly) / $dbu}] \
        {*}[dict values $members]]
}

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------
# The read data flops take B_DOUT with no buffer, against the SRAM's 64 fF
# output limit. Their loads pulled some of them over 300 um from the pin
# (68 fF in run r08), so each one beyond the reach is put at its pin on the
# pin's side of the macro, and repair buffers its output net instead.
set read_reach [expr {round($::env(READ_FLOP_REACH) * $dbu)}]
set read_moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin   [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach sink [[$iterm getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            set flop [$sink getInst]
            if {![[$flop getMaster] isSequential]} continue
            set box [$sink getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            if {$distance <= $read_reach} continue

            set width  [[$flop getMaster] getWidth]
            set height [[$flop getMaster] getHeight]
            if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
                set y [snap_row [expr {[$macro_box yMin] - $halo - 2 * $height}]]
            } else {
                set y [snap_row [expr {[$macro_box yMax] + $halo + $height}]]
            }
            set x [expr {($pin_x - $width / 2) / $site_width * $site_width}]
            $flop setLocation $x $y
            incr read_moved
        }
    }
}
utl::info FLW 54 "$read_moved SRAM read flops beyond $::env(READ_FLOP_REACH) um moved to their pins"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source flow/scripts/spares.tcl

# ----------------------------------------------------------------------------
# Scan chains and ties
# ----------------------------------------------------------------------------
# Chains are stitched on the placed flops, spares among them, so each hop is
# short.
stitch_scan_chains

share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# Global placement leaves cells overlapping each other and the macro halos,
# and the shared ties sit at their loads' centroids. A first legalization
# gives the floorplan checks real positions.
detailed_placement

# Constraint checks
check_constrained
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $build/global_place.odb
