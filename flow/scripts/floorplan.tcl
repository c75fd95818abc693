# ============================================================================
# floorplan.tcl  Outline, macros, pins, blockages and scan flops
# ============================================================================

set build $::env(FLOW_BUILD)
read_db $build/results/1_synth.odb
source flow/scripts/setup.tcl
source flow/scripts/scan.tcl
read_constraints flow/constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# Synthesized cells
set synthesized [dict create cells 0 macros 0 buffers 0 ties 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict incr synthesized cells
    switch -glob $master {
        RM_IHPSG13_*     { dict incr synthesized macros }
        sg13g2_buf_*     -
        sg13g2_dlygate*  { dict incr synthesized buffers }
        sg13g2_tie*      { dict incr synthesized ties }
    }
}
utl::info FLW 39 [format "synthesized netlist: %d cells with %d macros, %d buffers and %d ties" \
    {*}[dict values $synthesized]]

# Ties and buffers
# Ties are split before buffers go, as a tie can drive several buffers.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Release 1.0's outline is held, so that a change of cell area moves nothing
# that is derived from the die. The utilization follows from it.
initialize_floorplan \
    -die_area  $::env(DIE_AREA) \
    -core_area $::env(CORE_AREA) \
    -site      CoreSite

set core      [$block getCoreArea]
set die       [$block getDieArea]
set outline   [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set expected  [lmap value [concat $::env(DIE_AREA) $::env(CORE_AREA)] { expr {round($value * $dbu)} }]
if {$outline ne $expected} {
    utl::error FLW 48 "outline {$outline} is not the given die and core {$expected}"
}
set core_lx   [$core xMin]
set core_ly   [$core yMin]
set core_ux   [$core xMax]
set core_uy   [$core yMax]

set cell_area  0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double($core_ux - $core_lx) * ($core_uy - $core_ly) / $dbu / $dbu}]
utl::info FLW 40 [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%% (planned %s%%)" \
    $cell_area $macro_area [expr {($core_ux - $core_lx) / double($dbu)}] \
    [expr {($core_uy - $core_ly) / double($dbu)}] [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    $::env(CORE_UTILIZATION)]

# ----------------------------------------------------------------------------
# Tracks and routing layers
# ----------------------------------------------------------------------------
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 take the
# site's 0.48 um and the row's 0.42 um pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer Metal2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer TopMetal1] getRoutingLevel]
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Flops take their scan twins here, after the outline is sized on the netlist
# without scan and before the power grid, since scan_replace crashes on IHP
# once the grid exists.
swap_scan_flops

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Four lane stripes, lane 0 at the north. In each, the even bank is on top in
# R0 with its pins down, and the odd bank below it in MX with its pins up, so
# that both face the channel between them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stripe     [expr {($core_uy - $core_ly) / 4}]
set halo       [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel    [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set column_x   [expr {$core_lx + round($::env(MACRO_COLUMN_X) * $dbu / $site_width) * $site_width}]

set sram_master [[ord::get_db] findMaster $sram_name]
set macro_width  [$sram_master getWidth]
set macro_height [$sram_master getHeight]
set pair_height  [expr {2 * $macro_height + $channel}]

proc snap_row {y} {
    upvar core_ly core_ly row_height row_height
    return [expr {$core_ly + round(double($y - $core_ly) / $row_height) * $row_height}]
}

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_name} continue
    if {![regexp {^u_lane([0-3])/u_ring/u_(even|odd)/u_macro$} [$inst getName] -> lane bank]} {
        utl::error FLW 41 "macro [$inst getName] is not a lane ring bank"
    }
    dict set macros $lane,$bank $inst
}
if {[dict size $macros] != 8} {
    utl::error FLW 42 "expected eight ring banks, found [dict size $macros]"
}

set pair_bottoms {}
for {set lane 0} {$lane < 4} {incr lane} {
    set stripe_bottom [expr {$core_uy - ($lane + 1) * $stripe}]
    set odd_y  [snap_row [expr {$stripe_bottom + ($stripe - $pair_height) / 2}]]
    set even_y [snap_row [expr {$odd_y + $macro_height + $channel}]]
    lappend pair_bottoms $odd_y

    set odd  [dict get $macros $lane,odd]
    set even [dict get $macros $lane,even]
    place_macro -macro_name [$odd getName] \
        -location [list [expr {double($column_x) / $dbu}] [expr {double($odd_y) / $dbu}]] -orientation MX -exact
    place_macro -macro_name [$even getName] \
        -location [list [expr {double($column_x) / $dbu}] [expr {double($even_y) / $dbu}]] -orientation R0 -exact
    $odd  setPlacementStatus FIRM
    $even setPlacementStatus FIRM
}

# Legality of the macro placement
set boxes {}
dict for {key inst} $macros {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
    if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
        utl::error FLW 43 "[$inst getName] lies outside the core"
    }
    if {($lx - $core_lx) % $site_width || ($ly - $core_ly) % $row_height} {
        utl::error FLW 44 "[$inst getName] is off the site and row grid"
    }
    set expected [expr {[string match *odd $key] ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        utl::error FLW 45 "[$inst getName] is [$inst getOrient], not $expected"
    }
    foreach other $boxes {
        lassign $other name olx oly oux ouy
        if {$lx < $oux + $halo && $ux + $halo > $olx && $ly < $ouy + $halo && $uy + $halo > $oly} {
            utl::error FLW 46 "[$inst getName] overlaps the halo of $name"
        }
    }
    lappend boxes [list [$inst getName] $lx $ly $ux $uy]
}

# ----------------------------------------------------------------------------
# Rows and blockages
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Global placement does not see cut rows, so each halo is also a blockage
dict for {key inst} $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Hard blockages fill the gaps between stripes in the macro column, which carry
# only wires.
set column_lx [expr {$column_x - $halo}]
set column_ux [expr {$column_x + $macro_width + $halo}]
set gap_edges [list $core_uy]
foreach bottom $pair_bottoms {
    lappend gap_edges [expr {$bottom + $pair_height + $halo}] [expr {$bottom - $halo}]
}
lappend gap_edges $core_ly
foreach {top bottom} $gap_edges {
    if {$top - $bottom > 0} {
        odb::dbBlockage_create $block $column_lx $bottom $column_ux $top
    }
}

# The middle of each channel gets a soft blockage, which keeps global placement
# out and leaves it to repair and legalization, so the register rows at the
# pins stay free and the channel's mouths are not crowded.
set register_depth [expr {round($::env(REGISTER_ROW_DEPTH) * $dbu)}]
foreach bottom $pair_bottoms {
    set channel_ly [expr {$bottom + $macro_height + $halo + $register_depth}]
    set channel_uy [expr {$bottom + $macro_height + $channel - $halo - $register_depth}]
    if {$channel_uy > $channel_ly} {
        set soft [odb::dbBlockage_create $block $column_lx $channel_ly $column_ux $channel_uy]
        $soft setSoft
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]

# Places names in order from the given centre point, one pitch apart, along
# the edge; west and east run north to south, north and south west to east.
proc place_edge_pins {side names centre pitch} {
    upvar die_lx die_lx die_ly die_ly die_ux die_ux die_uy die_uy dbu dbu
    set count [llength $names]
    set index 0
    foreach name $names {
        set offset [expr {($index - ($count - 1) / 2.0) * $pitch}]
        switch $side {
            west  { set layer Metal3; set x $die_lx; set y [expr {$centre - $offset}] }
            east  { set layer Metal3; set x $die_ux; set y [expr {$centre - $offset}] }
            north { set layer Metal2; set y $die_uy; set x [expr {$centre + $offset}] }
            south { set layer Metal2; set y $die_ly; set x [expr {$centre + $offset}] }
        }
        if {$layer eq "Metal3"} {
            set y [expr {round(($y - $die_ly) / 420.0) * 420 + $die_ly}]
            set size {1.0 0.3}
        } else {
            set x [expr {round(($x - $die_lx) / 480.0) * 480 + $die_lx}]
            set size {0.3 1.0}
        }
        place_pin -pin_name $name -layer $layer -pin_size $size -force_to_die_boundary \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr index
    }
}

proc bus {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}

# West: one group of 18 lane pins centred on each stripe
# East: the aligned output by lane, in the same order, with the strobe between lanes 1 and 2
set pin_pitch [expr {round(10.08 * $dbu)}]
for {set lane 0} {$lane < 4} {incr lane} {
    set centre [expr {$core_uy - ($lane + 0.5) * $stripe}]
    set lane_pins [concat [bus lane_data$lane 15 8] lane_clk$lane lane_marker$lane [bus lane_data$lane 7 0]]
    place_edge_pins west $lane_pins $centre $pin_pitch
    place_edge_pins east [bus out_data [expr {32 * $lane + 31}] [expr {32 * $lane}]] $centre $pin_pitch
}
place_edge_pins east out_strobe [expr {($core_uy + $core_ly) / 2}] $pin_pitch

# North: the AXI slave with its reset, and sync_in, over the register file
set north_pins [concat axi_rst_n \
    [bus s_axi_awaddr 11 0] [bus s_axi_awprot 2 0] s_axi_awvalid s_axi_awready \
    [bus s_axi_wdata 31 0] [bus s_axi_wstrb 3 0] s_axi_wvalid s_axi_wready \
    [bus s_axi_bresp 1 0] s_axi_bvalid s_axi_bready \
    [bus s_axi_araddr 11 0] [bus s_axi_arprot 2 0] s_axi_arvalid s_axi_arready \
    [bus s_axi_rdata 31 0] [bus s_axi_rresp 1 0] s_axi_rvalid s_axi_rready \
    sync_in]
set region_lx [expr {$column_x + $macro_width + $halo}]
place_edge_pins north $north_pins [expr {($region_lx + $core_ux) / 2}] [expr {round(5.28 * $dbu)}]

# South: both clocks nearest the south-west corner, then resets, test and scan
set south_pins [concat core_clk axi_clk core_rst_n scan_en test_mode [bus scan_in 8 0] [bus scan_out 8 0]]
set south_pitch [expr {round(10.08 * $dbu)}]
place_edge_pins south $south_pins \
    [expr {$core_lx + ([llength $south_pins] - 1) / 2.0 * $south_pitch}] $south_pitch

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 47 "port [$bterm getName] has no pin"
    }
}

write_db $build/floorplan.odb
