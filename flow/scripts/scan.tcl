# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# Scan twins of the mapped flops
set ::scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Chains 0 to 3 share core_clk, chain 4 is axi_clk, chains 5 to 8 the lanes
set ::chain_clocks {core_clk core_clk core_clk core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 20 "port $name is missing; the scan ports must stand in the RTL"
    }
    return [$bterm getNet]
}

proc swap_scan_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $block scan_en]

    set swapped 0
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} continue
        lappend flops $inst
    }
    foreach inst $flops {
        set master [[$inst getMaster] getName]
        set twin [$db findMaster [dict get $::scan_twins $master]]

        # The twin has more pins, which swapMaster refuses, so the flop is
        # replaced by a new instance of the same name and connections.
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SCE] connect $enable
        incr swapped
    }

    # A sequential cell left over would break a chain
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]]
            && ![string match sg13g2_*lgcp* [$master getName]] && ![$master isBlock]} {
            utl::error FLW 22 "[$inst getName] ([$master getName]) has no scan twin"
        }
    }
    utl::info FLW 23 "swapped $swapped flops to scan flops"
    return $swapped
}

# Follow a clock pin back through buffers, inverters and clock gates to its
# port. Returns the port name and 1 for a falling-edge flop.
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            utl::error FLW 24 "[[$iterm getInst] getName] has an unconnected clock pin"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [expr {$inverted % 2}]]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} {
            utl::error FLW 25 "net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_*  { incr inverted; set net [[$inst findITerm A] getNet] }
            sg13g2_buf_*  { set net [[$inst findITerm A] getNet] }
            sg13g2_*lgcp* { set net [[$inst findITerm CLK] getNet] }
            default {
                utl::error FLW 26 "clock of [[$iterm getInst] getName] passes through $master [$inst getName]"
            }
        }
    }
    utl::error FLW 27 "clock of [[$iterm getInst] getName] is too deep to trace"
}

# Order flops as a U: north along the west half, south along the east half,
# in rows of the given height, so that a chain starts and ends near the south
# edge where its scan pins are.
proc order_u {flops row} {
    if {[llength $flops] < 2} { return $flops }
    set xs [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {$y / $row}]
        if {$x < $middle} {
            set key [expr {$band % 2 ? -$x : $x}]
            lappend west [list $band $key $inst]
        } else {
            set key [expr {$band % 2 ? $x : -$x}]
            lappend east [list [expr {-$band}] $key $inst]
        }
    }
    set ordered {}
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $west]] { lappend ordered [lindex $flop 2] }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $east]] { lappend ordered [lindex $flop 2] }
    return $ordered
}

proc chain_end_allowed {inst} {
    if {[string match *stage1* [$inst getName]]} { return 0 }
    set net [[$inst findITerm Q] getNet]
    return [expr {$net eq "NULL" || ![llength [$net getBTerms]]}]
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $q connect $net
    }
    return $net
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set row   [expr {50 * [$block getDefUnits]}]

    # Flops by clock and edge
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [clock_source [$inst findITerm CLK]] clock falling
        lassign [$inst getLocation] x y
        dict lappend groups $clock,$falling [list $inst $x $y]
    }
    foreach key [dict keys $groups] {
        if {[lindex [split $key ,] 0] ni $::chain_clocks} {
            utl::error FLW 28 "flops on clock [lindex [split $key ,] 0] belong to no chain"
        }
    }

    # Core flops split into four chains by x, each a U of its own
    set core {}
    foreach edge {0 1} {
        if {[dict exists $groups core_clk,$edge]} { lappend core {*}[dict get $groups core_clk,$edge] }
    }
    set core [lsort -integer -index 1 $core]
    set share [expr {([llength $core] + 3) / 4}]

    set chains {}
    for {set chain 0} {$chain < 9} {incr chain} {
        set clock [lindex $::chain_clocks $chain]
        if {$chain < 4} {
            set first [expr {$chain * $share}]
            set members [order_u [lrange $core $first [expr {$first + $share - 1}]] $row]
        } else {
            # Falling-edge flops shift first in a lane's chain
            set members {}
            foreach edge {1 0} {
                if {[dict exists $groups $clock,$edge]} {
                    lappend members {*}[order_u [dict get $groups $clock,$edge] $row]
                }
            }
        }
        if {![llength $members]} {
            utl::error FLW 29 "chain $chain on $clock has no flops"
        }

        # A chain must not end on a synchronizer's first stage, nor on a flop
        # that already drives a port, which scan_out would then share
        set index [expr {[llength $members] - 1}]
        while {$index >= 0 && ![chain_end_allowed [lindex $members $index]]} {
            incr index -1
        }
        if {$index < 0} {
            utl::error FLW 30 "chain $chain has no flop that may end it"
        }
        set last [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $last
        lappend chains $members
    }

    # Stitching
    for {set chain 0} {$chain < 9} {incr chain} {
        set members [lindex $chains $chain]
        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $members {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [output_net $block $inst]
        }

        # The RTL ties scan_out low; the tie cell goes and the last Q drives the port
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tied ne "NULL" && $tied ne $previous && ![llength [$tied getBTerms]]} {
            set iterms [$tied getITerms]
            if {[llength $iterms] == 1} {
                set inst [[lindex $iterms 0] getInst]
                if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            if {![llength [$tied getITerms]]} {
                odb::dbNet_destroy $tied
            }
        }
        utl::info FLW 31 "chain $chain ([lindex $::chain_clocks $chain]): [llength $members] flops"
    }
}
