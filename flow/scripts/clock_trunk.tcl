# ============================================================================
# clock_trunk.tcl  Trunk, spine and tap buffers of the clock trees
# ============================================================================

# Buffer of the given master at a point in um, on the site and row grid
proc place_clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set row   [lindex [$block getRows] 0]
    set site  [$row getSite]
    set core  [$block getCoreArea]
    set width  [$site getWidth]
    set height [$site getHeight]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set lx [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / $width) * $width}]
    set ly [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / $height) * $height}]
    $inst setLocation $lx $ly
    $inst setPlacementStatus PLACED
    foreach {supply net} {VDD VDD VSS VSS} {
        [$inst findITerm $supply] connect [$block findNet $net]
    }
    return $inst
}

# New clock net driven by a buffer's output
proc drive_clock_net {inst name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# Moves loads (database pins) onto a net
proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Loads of a clock net by kind, as database pins: {registers {...} macros
# {...} cells {...}}. Cells are the clock gates and inverters, whose outputs
# carry their own trees.
proc clock_loads {net_name} {
    set found [dict create registers {} macros {} cells {}]
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend found macros $iterm
        } elseif {[get_property $pin is_register_clock]} {
            dict lappend found registers $iterm
        } else {
            dict lappend found cells $iterm
        }
    }
    return $found
}

# Centre of a pin's instance in um
proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Output net of the instance that owns a pin
proc output_net {iterm} {
    foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { return [$other getNet] }
    }
    return NULL
}

# Input pins on a database net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Parasitics with the trunk and spine nets on their own layers. The estimate
# for placement gives every clock wire the same resistance, which would put a
# tap at the top of the spine about 0.7 ns behind one at its base. These nets carry
# the clock_trunk rule and are routed wide on Metal5 (horizontal) and
# TopMetal1 (vertical), so they are estimated again with those layers' values
# at double width.
proc estimate_clock_parasitics {} {
    estimate_parasitics -placement
    foreach side {-signal -clock} {
        set_wire_rc $side \
            -h_resistance $::env(TRUNK_H_RESISTANCE) -h_capacitance $::env(TRUNK_H_CAPACITANCE) \
            -v_resistance $::env(TRUNK_V_RESISTANCE) -v_capacitance $::env(TRUNK_V_CAPACITANCE)
    }
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
    }
    source $::platform_dir/setRC.tcl

    # The timer keeps the first estimate's delays until told they changed
    sta::delays_invalid
}

# Mean location of a set of pins' instances in um
proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Moves an instance to a point in um; legalization follows later
proc move_to {inst point} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# Splits a clock gate by stripe. The stripe with most of the gate's registers
# keeps it, and every other stripe gets a copy with the same inputs, which
# takes over that stripe's registers. Returns {stripe clock-pin ...}.
proc split_gate {clock_pin} {
    set block [ord::get_db_block]
    set gate  [$clock_pin getInst]
    set output [output_net $clock_pin]
    set output_pin [lindex [lmap iterm [$gate getITerms] {
        expr {[$iterm getNet] eq $output ? $iterm : [continue]}
    }] 0]
    set by_stripe [dict create]
    foreach load [net_loads $output] {
        dict lappend by_stripe [stripe_of [lindex [pin_location $load] 1]] $load
    }
    set kept [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {stripe loads} $by_stripe {list $stripe [llength $loads]}]]] 0]

    set result {}
    dict for {stripe loads} $by_stripe {
        if {$stripe == $kept} {
            move_to $gate [centroid $loads]
            lappend result $stripe $clock_pin
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_stripe$stripe]
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $iterm eq $output_pin} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set net [odb::dbNet_create $block [$output getName]_stripe$stripe]
        $net setSigType CLOCK
        [$copy findITerm [[$output_pin getMTerm] getName]] connect $net
        move_loads $loads $net
        move_to $copy [centroid $loads]
        $copy setPlacementStatus PLACED
        lappend result $stripe [$copy findITerm [[$clock_pin getMTerm] getName]]
    }
    return $result
}

# Nets of the clocks' source ports
proc clock_source_nets {} {
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [[ord::get_db_block] findNet [get_full_name $source]]
        }
    }
    return $nets
}

# Register clock pins below a root pin, through buffers, inverters and gates
proc sinks_below {root} {
    lassign [clock_cone [list [output_net $root]]] sinks nets
    return $sinks
}

# Register clock pins and nets of the clock network below a set of nets:
# {sinks nets}
proc clock_cone {nets} {
    set sinks {}
    set found {}
    set pending $nets
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
                lappend sinks $pin
            } else {
                lappend pending [output_net $iterm]
            }
        }
    }
    return [list $sinks $found]
}

# Pads the earlier groups of one clock domain with buffers ahead of their
# root pins, until every group's mean arrival at the slow corner lies within
# half a pad of the latest group's at the start. A group is the registers
# below one root pin.
proc balance_groups {domain roots} {
    set sinks {}
    foreach root $roots { lappend sinks [sinks_below $root] }
    set target ""
    for {set round 0} {$round < $::env(BALANCE_ROUNDS)} {incr round} {
        set means {}
        foreach pins $sinks {
            set times {}
            dict for {clock arrivals} [dict get [clock_arrivals $pins] slow] {
                lappend times {*}[dict values $arrivals]
            }
            lappend means [lindex [spread $times] 1]
        }
        if {$target eq ""} { set target [tcl::mathfunc::max {*}$means] }
        utl::info FLW 132 "$domain round $round: group means [lmap mean $means {format %.3f $mean}] ns"
        set padded 0
        foreach root $roots mean $means {
            set count [expr {round(($target - $mean) / $::env(PAD_DELAY))}]
            lassign [pin_location $root] x y
            for {set pad 0} {$pad < $count} {incr pad} {
                set name [string map {/ _ \\ {} [ _ ] _ . _} [[$root getInst] getName]]_pad
                insert_buffer -buffer_cell $::env(PAD_BUF) -load_pins [get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]"] \
                    -location [list $x $y] -buffer_name $name -net_name $name
                incr padded
            }
        }
        if {!$padded} break
        detailed_placement
        estimate_clock_parasitics
    }
}

# Useful skew for the setup paths that repair leaves failing: the capture
# flop's clock pin gets one pad, where the paths that the flop launches can
# spare its delay. Returns the number of flops padded.
proc skew_endpoints {} {
    set padded 0
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0.0 -group_path_count 100] {
        set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$endpoint eq "NULL"} continue
        set inst [$endpoint getInst]
        if {[[$inst getMaster] isBlock]} continue
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[get_property $pin is_register_clock]} { set clock_pin $pin }
        }
        if {$clock_pin eq ""} continue
        set launched [find_timing_paths -path_delay max -corner slow -from $clock_pin]
        if {![llength $launched]} continue
        set spare [expr {[get_property [lindex $launched 0] slack] - $::env(PAD_DELAY)}]
        if {$spare < $::env(CTS_SETUP_MARGIN)} continue

        set leaf [get_nets -of_objects $clock_pin]
        unset_dont_touch $leaf
        set name clock_skew_[string map {/ _ \\ {} [ _ ] _ $ _} [$inst getName]]
        insert_buffer -buffer_cell $::env(PAD_BUF) -load_pins $clock_pin \
            -location [pin_location [sta::sta_to_db_pin $clock_pin]] -buffer_name $name -net_name $name
        set_dont_touch $leaf
        set_dont_touch [get_nets -of_objects $clock_pin]
        set_dont_touch [get_cells $name]
        incr padded
    }
    return $padded
}

# Register and macro clock pins whose slew at the slow corner exceeds a
# limit, as {pin slew ...}, worst first
proc clock_slew_misses {limit} {
    set misses {}
    foreach net [lindex [clock_cone [clock_source_nets]] 1] {
        foreach iterm [net_loads $net] {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {![[[$iterm getInst] getMaster] isBlock] && ![get_property $pin is_register_clock]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $limit} { lappend misses [list $pin $slew] }
        }
    }
    return [lsort -real -decreasing -index 1 $misses]
}

# The spare flops stand one to a cluster, 100 to 200 um apart, so a leaf of
# their trees drives wires of up to 700 um from the tree's node to its flops,
# and its slew is the wire's (0.45 to 0.56 ns at the slow corner on the
# tree's estimate in run r25). A per-pin buffer behind such a wire put those
# flops 0.3 ns after the other registers (run r24). Instead the flops of each
# spare leaf are grouped greedily within the reach, the leaf buffer moves to
# its first group's centre, and each other group gets a copy of the buffer at
# its centre on the same input net. Every flop thus keeps the same depth of
# tree, and the long wires move up to the leaf buffers' input net. Returns
# the number of copies.
proc split_spare_leaves {reach} {
    set block [ord::get_db_block]
    set copies 0
    foreach net [$block getNets] {
        set loads [net_loads $net]
        if {![llength $loads]} continue
        set spare 1
        foreach iterm $loads {
            if {![string match spare_*_flop* [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
                set spare 0
                break
            }
        }
        if {!$spare} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
        set input [[$driver findITerm A] getNet]

        # Greedy groups within the reach of each group's first flop
        set left $loads
        set groups {}
        while {[llength $left]} {
            set first [lindex $left 0]
            lassign [pin_location $first] x0 y0
            set group {}
            set rest {}
            foreach iterm $left {
                lassign [pin_location $iterm] x y
                if {abs($x - $x0) + abs($y - $y0) <= $reach} { lappend group $iterm } else { lappend rest $iterm }
            }
            lappend groups $group
            set left $rest
        }
        lassign [pin_location [$driver findITerm X]] dx dy
        lassign [centroid [lindex $groups 0]] gx gy
        if {[llength $groups] < 2 && abs($dx - $gx) + abs($dy - $gy) <= $reach / 2} continue
        move_to $driver [list $gx $gy]
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set name [$driver getName]_split$index
            set copy [place_clock_buffer $name [[$driver getMaster] getName] {*}[centroid $group]]
            [$copy findITerm A] connect $input
            move_loads $group [drive_clock_net $copy $name]
            incr copies
        }
        utl::info FLW 356 "[$driver getName]: [llength $loads] spare flops in [llength $groups] groups"
    }
    return $copies
}

# A leaf net of the tree builder can span several hundred um: its clusters
# follow the tree's topology, not the sinks' spread. In run r24 one leaf of
# lane 3's write branch (a sg13g2_buf_4 driving five flops over 470 um) and
# the spare flop leaves (eight flops 100 to 200 um apart) read 151 to 157 ps
# of slew at the typical corner after routing, against the 150 ps limit;
# their estimates here at the slow corner were 0.23 to 0.25 ns, and routing
# added about 14%. Each tree buffer whose loads read more than the limit
# takes the next drive strength (buf_2 to buf_4, buf_4 to buf_8). Returns
# the number of buffers resized.
proc upsize_clock_leaves {limit} {
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
    set drivers {}
    foreach miss [clock_slew_misses $limit] {
        set iterm [sta::sta_to_db_pin [lindex $miss 0]]
        foreach driver_pin [[$iterm getNet] getITerms] {
            if {[$driver_pin isOutputSignal]} { dict set drivers [[$driver_pin getInst] getName] [lindex $miss 1] }
        }
    }
    set resized 0
    dict for {name slew} $drivers {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {![dict exists $sizes $master]} {
            utl::info FLW 353 [format "%s (%s): %.3f ns of slew at its loads, no larger size listed, left" $name $master $slew]
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
        utl::info FLW 354 [format "%s: %s to %s, %.3f ns of slew at its loads at the slow corner" \
            $name $master [dict get $sizes $master] $slew]
        incr resized
    }
    return $resized
}

# A clock pin far from its net's other loads got 159 ps of slew at the
# typical corner after routing, against the 150 ps limit (run r07:
# u_lane2/u_ring_rd/odd_word[0], alone on a branch net 635 um wide). Each
# clock pin over the limit at the slow corner gets a buffer of its own beside
# it, driven from the same net. Returns the number of buffers.
proc repair_clock_slew {limit} {
    set added 0
    foreach miss [clock_slew_misses $limit] {
        lassign $miss pin slew
        set iterm [sta::sta_to_db_pin $pin]
        set leaf [get_nets -of_objects $pin]
        unset_dont_touch $leaf
        set name clock_slew_[string map {/ _ \\ {} [ _ ] _ $ _} [[$iterm getInst] getName]]
        insert_buffer -buffer_cell $::env(SLEW_BUF) -load_pins $pin \
            -location [pin_location $iterm] -buffer_name $name -net_name $name
        set_dont_touch $leaf
        set_dont_touch [get_nets -of_objects $pin]
        set_dont_touch [get_cells $name]
        utl::info FLW 134 [format "%s: %.3f ns of slew at the slow corner, buffered" [get_full_name $pin] $slew]
        incr added
    }
    return $added
}
