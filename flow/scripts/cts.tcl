# ============================================================================
# cts.tcl  Clock trees and timing repair in functional mode
# ============================================================================

set build $::env(FLOW_BUILD)
read_db $build/place.odb
source flow/scripts/setup.tcl
source flow/scripts/clock_trunk.tcl
source flow/scripts/clock_report.tcl
read_constraints flow/constraints/func.sdc
set placed_hold_buffers [hold_buffers]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set stripe  [expr {($core_uy - $core_ly) / 4}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Spine track
# ----------------------------------------------------------------------------
# The spines climb in the first gap between TopMetal1 supply straps east of
# the macro column, core_clk's on the west side of the gap and axi_clk's on
# the east side.
set column_lx $core_ux
set column_ux 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_lx [expr {min($column_lx, double([[$inst getBBox] xMin]) / $dbu - $::env(MACRO_HALO))}]
        set column_ux [expr {max($column_ux, double([[$inst getBBox] xMax]) / $dbu + $::env(MACRO_HALO))}]
    }
}
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
    }
}
set straps [lsort -real -index 0 [lsort -unique $straps]]
set gap_lx ""
foreach strap $straps next [lrange $straps 1 end] {
    if {$next eq ""} break
    if {[lindex $strap 1] >= $column_ux} {
        set gap_lx [lindex $strap 1]
        set gap_ux [lindex $next 0]
        break
    }
}
if {$gap_lx eq ""} {
    utl::error FLW 130 "no TopMetal1 gap east of the macro column at $column_ux um"
}
set gap_centre [expr {($gap_lx + $gap_ux) / 2}]
set spine_x(core_clk) [expr {$gap_centre - $::env(SPINE_PITCH) / 2}]
set spine_x(axi_clk)  [expr {$gap_centre + $::env(SPINE_PITCH) / 2}]
utl::info FLW 131 [format "spines at x %.2f and %.2f um, between straps at %.2f and %.2f um" \
    $spine_x(core_clk) $spine_x(axi_clk) $gap_lx $gap_ux]

# ----------------------------------------------------------------------------
# Trunks and spines
# ----------------------------------------------------------------------------
# Each clock runs from its south pin east to a trunk buffer just short of the
# macro column, whose blockage holds no cells, then across the column to the
# driver at the foot of its spine. The spine is one net up to its taps.
set core_loads [clock_loads core_clk]
set axi_loads  [clock_loads axi_clk]
set trunk_x [expr {$column_lx - 2 * $::env(MACRO_HALO)}]
set trunk_nets {}
set row 1
foreach clock {core_clk axi_clk} {
    set y [expr {$core_ly + $row * $row_height}]
    set trunk [place_clock_buffer ${clock}_trunk $::env(TRUNK_BUF) $trunk_x $y]
    [$trunk findITerm A] connect [$block findNet $clock]
    set net [drive_clock_net $trunk ${clock}_trunk]
    set driver [place_clock_buffer ${clock}_spine_driver $::env(TRUNK_BUF) $spine_x($clock) $y]
    [$driver findITerm A] connect $net
    drive_clock_net $driver ${clock}_spine
    lappend trunk_nets ${clock}_trunk ${clock}_spine
    incr row 2
}

# ----------------------------------------------------------------------------
# core_clk taps
# ----------------------------------------------------------------------------
# One tap a stripe, at the stripe's centre. A tap drives the root of the
# stripe's register tree, the stripe's clock gates, and one buffer in the
# channel between the stripe's two macros, which drives both B_CLK pins. The
# macros are thus clocked ahead of the registers, which helps the read path
# and the read port hold alike.
proc stripe_of {y} {
    global core_uy stripe
    return [expr {max(0, min(3, int(($core_uy - $y) / $stripe)))}]
}
set registers [lrepeat 4 {}]
set spares [lrepeat 4 {}]
foreach pin [dict get $core_loads registers] {
    set index [stripe_of [lindex [pin_location $pin] 1]]
    if {[string match spare_* [[$pin getInst] getName]]} {
        lset spares $index [concat [lindex $spares $index] [list $pin]]
    } else {
        lset registers $index [concat [lindex $registers $index] [list $pin]]
    }
}
set macros [lrepeat 4 {}]
foreach pin [dict get $core_loads macros] {
    set index [stripe_of [lindex [pin_location $pin] 1]]
    lset macros $index [concat [lindex $macros $index] [list $pin]]
}

# A gate whose registers span several stripes is copied into each of them,
# and every gate sits at the centre of its registers, so that the strong tap
# drives the long wire and the gate a short one. Left whole, the output
# register gate is copied by the tree builder itself, which then leaves the
# copy's 64 registers without a tree (2.3 ns of slew).
set gates [lrepeat 4 {}]
foreach pin [dict get $core_loads cells] {
    foreach {index gate_pin} [split_gate $pin] {
        lset gates $index [concat [lindex $gates $index] [list $gate_pin]]
    }
}

set tree_nets {}
set group_roots {}
set spine [$block findNet core_clk_spine]
for {set lane 0} {$lane < 4} {incr lane} {
    set y [expr {$core_uy - ($lane + 0.5) * $stripe}]
    set tap [place_clock_buffer core_clk_tap$lane $::env(TAP_BUF) $spine_x(core_clk) $y]
    [$tap findITerm A] connect $spine
    set tap_net [drive_clock_net $tap core_clk_tap$lane]

    # Register tree
    set root [place_clock_buffer core_clk_registers$lane $::env(TAP_BUF) \
        [expr {$spine_x(core_clk) + 15.0}] $y]
    [$root findITerm A] connect $tap_net
    move_loads [lindex $registers $lane] [drive_clock_net $root core_clk_registers$lane]
    lappend tree_nets core_clk_registers$lane
    lappend group_roots [$root findITerm A]

    # Spare flop tree
    # The spare flops lie all over the stripe, one every 100 to 200 um. In the
    # register tree they doubled its leaf clusters and added two levels
    # (0.67 ns), so they get a tree and a balance group of their own.
    if {[llength [lindex $spares $lane]]} {
        set spare_root [place_clock_buffer core_clk_spares$lane $::env(TAP_BUF) \
            [expr {$spine_x(core_clk) + 15.0}] [expr {$y + 2 * $row_height}]]
        [$spare_root findITerm A] connect $tap_net
        move_loads [lindex $spares $lane] [drive_clock_net $spare_root core_clk_spares$lane]
        lappend tree_nets core_clk_spares$lane
        lappend group_roots [$spare_root findITerm A]
    }

    # Gated trees
    # The tree builder leaves the tap net as it is, and the library's fanout
    # limit of 8 holds on clock nets, so the stripe's gates hang on feed
    # buffers of eight gates each, taken in order of x.
    set stripe_gates [lsort -real -index 1 [lmap pin [lindex $gates $lane] {
        list $pin [lindex [pin_location $pin] 0]
    }]]
    set feeds [expr {([llength $stripe_gates] + 7) / 8}]
    if {$feeds > 5} {
        utl::error FLW 174 "stripe $lane has [llength $stripe_gates] clock gates, more than five feed buffers can drive beside the register and spare roots and the read feed"
    }
    for {set feed 0} {$feed < $feeds} {incr feed} {
        set chunk [lmap item [lrange $stripe_gates [expr {8 * $feed}] [expr {8 * $feed + 7}]] {lindex $item 0}]
        set buffer [place_clock_buffer core_clk_gates${lane}_$feed $::env(GATE_FEED_BUF) {*}[centroid $chunk]]
        [$buffer findITerm A] connect $tap_net
        move_loads $chunk [drive_clock_net $buffer core_clk_gates${lane}_$feed]
    }
    foreach pin [lindex $gates $lane] {
        lappend tree_nets [[output_net $pin] getName]
        lappend group_roots $pin
    }

    # Read clock feed in the channel
    set feed [place_clock_buffer core_clk_read$lane $::env(READ_BUF) {*}[centroid [lindex $macros $lane]]]
    [$feed findITerm A] connect $tap_net
    move_loads [lindex $macros $lane] [drive_clock_net $feed core_clk_read$lane]
}

# ----------------------------------------------------------------------------
# axi_clk tap
# ----------------------------------------------------------------------------
# The AXI slave's registers hang on one tap at their mean height.
set axi_registers [dict get $axi_loads registers]
set axi_tap [place_clock_buffer axi_clk_tap $::env(TAP_BUF) $spine_x(axi_clk) [lindex [centroid $axi_registers] 1]]
[$axi_tap findITerm A] connect [$block findNet axi_clk_spine]
move_loads $axi_registers [drive_clock_net $axi_tap axi_clk_tap]
lappend tree_nets axi_clk_tap
lappend group_roots [$axi_tap findITerm A]

# ----------------------------------------------------------------------------
# Lane branches
# ----------------------------------------------------------------------------
# The capture flops hang on their own branch at the pins, the write logic
# and write clocks on a second one, and the lane reset synchronizer, which
# sits by the core logic, on a third. On each branch the rising-edge
# registers get a root buffer, and the inverter for the falling-edge flops
# sits beside it, both driven by the branch buffer, so that both edges reach
# their flops through equal depths.
for {set lane 0} {$lane < 4} {incr lane} {
    set clock lane_clk$lane
    set loads [clock_loads $clock]
    foreach branch {capture write reset} {
        set branch_registers($branch) {}
        set inverters($branch) {}
    }
    foreach kind {registers macros cells} {
        foreach pin [dict get $loads $kind] {
            set name [[$pin getInst] getName]
            if {[string match u_lane$lane/u_rx/* $name]} {
                set branch capture
            } elseif {[string match u_lane$lane/u_lane_reset_sync/* $name]} {
                set branch reset
            } else {
                set branch write
            }
            if {$kind eq "cells"} { lappend inverters($branch) $pin } else { lappend branch_registers($branch) $pin }
        }
    }
    set capture_roots($lane) {}
    foreach branch {capture write reset} {
        set point [centroid $branch_registers($branch)]
        set buffer [place_clock_buffer ${clock}_$branch $::env(LANE_BUF) {*}$point]
        [$buffer findITerm A] connect [$block findNet $clock]
        set branch_net [drive_clock_net $buffer ${clock}_$branch]
        if {![llength $inverters($branch)]} {
            move_loads $branch_registers($branch) $branch_net
            lappend tree_nets ${clock}_$branch
            continue
        }

        set root [place_clock_buffer ${clock}_${branch}_rise $::env(LANE_BUF) {*}$point]
        [$root findITerm A] connect $branch_net
        move_loads $branch_registers($branch) [drive_clock_net $root ${clock}_${branch}_rise]
        lappend tree_nets ${clock}_${branch}_rise
        if {$branch eq "capture"} { lappend capture_roots($lane) [$root findITerm A] }

        move_loads $inverters($branch) $branch_net
        foreach pin $inverters($branch) {
            set inverter [$pin getInst]
            $inverter swapMaster [[ord::get_db] findMaster $::env(LANE_INVERTER)]
            move_to $inverter [centroid [net_loads [output_net $pin]]]
            lappend tree_nets [[output_net $pin] getName]
            if {$branch eq "capture"} { lappend capture_roots($lane) $pin }
        }
    }
}

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------
# Trunk, spine and tap buffers are legalized and then held in place.
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^(core_clk|axi_clk|lane_clk[0-3])_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# The library's fanout limit of 8 holds on clock nets too, so leaves are
# clustered by 8 at most and buffers stand at a fixed distance. Dummy loads
# stop the tree builder (CTS-0118, no physical cell for sg13g2_inv_4), and
# its rule on the root nets stops later repair (ODB-0445), so neither is used.
# The net names go in as one string, since some carry escaped brackets that
# a Tcl list would quote again.
clock_tree_synthesis \
    -clk_nets                     [join $tree_nets " "] \
    -buf_list                     $::env(CTS_BUF_LIST) \
    -root_buf                     $::env(CTS_ROOT_BUF) \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
    -apply_ndr                    none \
    -dont_use_dummy_load

# Trunk and spine nets route at double width and spacing
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

set_propagated_clock [all_clocks]
detailed_placement
estimate_clock_parasitics

# Spare leaves are split, and leaf buffers with wide nets sized up, ahead of
# the balance, which then sees their delays.
utl::info FLW 357 "[split_spare_leaves $::env(SPARE_LEAF_REACH)] spare leaf buffers copied"
detailed_placement
estimate_clock_parasitics

utl::info FLW 355 "[upsize_clock_leaves $::env(CLOCK_LEAF_SLEW)] tree buffers sized up for slew"
detailed_placement
estimate_clock_parasitics

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The trees below the taps differ in depth, and a gate adds its own delay.
# Buffers ahead of the earlier groups bring every group of core_clk and
# axi_clk to the latest one, and the rising capture flops of each lane to the
# falling ones. Arrivals count from each clock's edge at its source, so
# axi_clk's tap is brought to the latest core_clk group less its source
# latency, and the window of its edge outside the block is centred on
# core_clk's registers.
balance_groups core $group_roots
for {set lane 0} {$lane < 4} {incr lane} {
    balance_groups lane$lane $capture_roots($lane)
}

utl::info FLW 135 "[repair_clock_slew $::env(CLOCK_SLEW_LIMIT)] clock pins buffered for slew"
detailed_placement
estimate_clock_parasitics

# Repair leaves the clock network alone. Without this, setup repair removes
# and resizes tree buffers, which spread the stripes' arrivals by 0.2 ns. The
# clock gates stay free, since a held gate also stops repair on its enable.
foreach net [lindex [clock_cone [clock_source_nets]] 1] {
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[llength [lsearch -all -inline [lmap pin [$driver getITerms] {$pin isInputSignal}] 1]] == 1} {
            set_dont_touch [get_cells [$driver getName]]
        }
    }
}
report_clock_tree stdout

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which exists
# only now.
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
check_constrained

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is judged with the built tree's slew at both corners, which covers the
# SRAM read port inputs.
estimate_clock_parasitics
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# A few paths of the lane 3 time stamper run from stripe 3's tree into
# stripe 2's, against 0.27 ns of skew, and repair leaves them 0.05 ns short.
# Their capture flops are clocked one pad later.
estimate_clock_parasitics
utl::info FLW 133 "useful skew on [skew_endpoints] capture flops"
estimate_clock_parasitics
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(CTS_HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# Functional slacks before shift repair
estimate_clock_parasitics
set report [open $build/reports/cts_func.txt w]
puts $report [join [slack_lines func] \n]
close $report
set report [open $build/reports/cts_hold_buffers.txt w]
puts $report [format "hold buffers, placement   %d" $placed_hold_buffers]
puts $report [format "hold buffers, func        %d" [hold_buffers]]
close $report

write_db $build/cts_func.odb
