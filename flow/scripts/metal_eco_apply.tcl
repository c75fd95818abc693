# ============================================================================
# metal_eco_apply.tcl  Change list checked and applied to the base database
# ============================================================================
# With ECO_CHECK_ONLY set the session stops once the list is checked.

set build $::env(ECO_BUILD)
set stage_start [clock seconds]
set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)}]
read_db $::env(ECO_BASE)
source flow/scripts/setup.tcl
set ::clock_tree_built 1
read_constraints $::env(ECO_BASE_SDC)

set block [ord::get_db_block]
set prefix $::env(ECO_NET_PREFIX)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# Every net that the constraints' clocks reach, and every net on a clock pin
# of a cell or macro in Liberty, tied ones too
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set clock_nets [$net getName] 1 }
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
# Spares are found by name, and a spare's cluster is the number in its name.
proc spare_cluster {inst} {
    if {[regexp {^spare_c(\d{3})_} [$inst getName] -> cluster]} { return $cluster }
    return ""
}

proc stop {id where text} {
    utl::error FLW $id "$where: $text"
}

# Instance and pin of an INSTANCE/PIN word. Instance names may hold escaped
# dividers, pin names never do.
proc find_iterm {block word where} {
    if {![regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        stop 303 $where "$word names no pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        stop 302 $where "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        stop 303 $where "[[$inst getMaster] getName] $inst_name has no signal pin $pin_name"
    }
    return $iterm
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc base_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [iterm_name $iterm] }
    foreach bterm [$net getBTerms] { lappend pins PIN/[$bterm getName] }
    return [lsort $pins]
}

set changes_path $::env(ECO_CHANGES)
if {![file readable $changes_path]} {
    utl::error FLW 300 "cannot read the change list $changes_path"
}
set file [open $changes_path]
set lines [split [read $file] \n]
close $file

# Each entry: kind, pin or diode instance, net name, place in the list
set changes {}
set named_pins [dict create]
set new_nets [dict create]
set number 0
foreach line $lines {
    incr number
    set where "$changes_path:$number"
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    set words [lassign $words kind]
    set counts {drive 2 connect 2 move 2 diode 2 tie {1 2}}
    if {![dict exists $counts $kind] || [llength $words] ni [dict get $counts $kind]} {
        stop 301 $where "not a change line: [string trim $line]"
    }

    if {$kind eq "diode"} {
        lassign $words inst_name net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            stop 302 $where "no instance $inst_name"
        }
        if {[spare_cluster $inst] eq "" || [[$inst getMaster] getName] ne $::env(ANTENNA_DIODE)} {
            stop 310 $where "$inst_name is no spare $::env(ANTENNA_DIODE)"
        }
        set iterm [$inst findITerm A]
        if {[$iterm getNet] ne "NULL"} {
            stop 311 $where "spare diode $inst_name is already on [[$iterm getNet] getName]"
        }
    } else {
        lassign $words pin_name net_name
        set iterm [find_iterm $block $pin_name $where]
        set inst  [$iterm getInst]
        set spare [expr {[spare_cluster $inst] ne ""}]
        set output [expr {[[$iterm getMTerm] getIoType] ne "INPUT"}]
        if {$output && !$spare} {
            stop 305 $where "$pin_name drives its net and [$inst getName] is no spare"
        }
        switch $kind {
            drive {
                if {!$output} { stop 310 $where "drive takes a spare's output, and $pin_name is an input" }
            }
            connect {
                if {$output} { stop 310 $where "connect takes an input, and $pin_name is an output: use drive" }
                if {!$spare} { stop 310 $where "connect takes a spare's input, and [$inst getName] is no spare: use move" }
            }
            move {
                if {$output} { stop 310 $where "move takes a load pin, and $pin_name is an output: use drive" }
            }
            tie {
                if {$output || !$spare} { stop 310 $where "tie takes a spare's input" }
                if {$net_name ni {"" low high}} { stop 301 $where "a tie level is low or high, not $net_name" }
            }
        }
    }
    set pin [iterm_name $iterm]
    if {[dict exists $named_pins $pin]} {
        stop 309 $where "$pin is already changed on line [dict get $named_pins $pin]"
    }
    dict set named_pins $pin $number

    if {$kind eq "drive"} {
        if {[$block findNet $net_name] ne "NULL"} {
            stop 307 $where "$net_name exists already, and a spare output drives only a new net"
        }
        if {![string match $prefix* $net_name]} {
            stop 306 $where "new net $net_name does not begin with $prefix"
        }
        if {[dict exists $new_nets $net_name]} {
            stop 307 $where "new net $net_name has a driver already, on line [dict get $new_nets $net_name]"
        }
        set old [$iterm getNet]
        if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] > 1} {
            stop 311 $where "$pin drives [$old getName] in the base database, a scan path or a load of an earlier change"
        }
        dict set new_nets $net_name $number
    }
    lappend changes [list $kind $iterm $net_name $where]
}

# ----------------------------------------------------------------------------
# Connectivity after the change
# ----------------------------------------------------------------------------
# Pin sets of every net that the list touches, base nets as they stand and
# new nets empty, changed pin by pin.
set pins_of [dict create]
proc net_pins {name} {
    global pins_of block
    if {![dict exists $pins_of $name]} {
        set net [$block findNet $name]
        dict set pins_of $name [expr {$net eq "NULL" ? {} : [base_pins $net]}]
    }
    return [dict get $pins_of $name]
}
proc move_pin {pin from to} {
    global pins_of
    if {$from ne ""} {
        dict set pins_of $from [lsearch -all -inline -not -exact [net_pins $from] $pin]
    }
    dict set pins_of $to [concat [net_pins $to] [list $pin]]
}

# Tie nets of each cluster, by level
set ties [dict create]
foreach inst [$block getInsts] {
    set cluster [spare_cluster $inst]
    if {$cluster eq ""} continue
    foreach iterm [$inst getITerms] {
        set levels {L_LO low L_HI high}
        set pin_name [[$iterm getMTerm] getName]
        if {![dict exists $levels $pin_name] || [$iterm getNet] eq "NULL"} continue
        set level [dict get $levels $pin_name]
        dict lappend ties $cluster,$level [[$iterm getNet] getName]
    }
}
foreach net_name [dict keys $ties] { dict set ties $net_name [lsort [dict get $ties $net_name]] }

set targets {}
foreach change $changes {
    lassign $change kind iterm net_name where
    set pin [iterm_name $iterm]
    set old [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]

    if {$kind eq "tie"} {
        set cluster [spare_cluster [$iterm getInst]]
        set level $net_name
        if {$level eq ""} {
            foreach candidate {low high} {
                if {[dict exists $ties $cluster,$candidate] && $old in [dict get $ties $cluster,$candidate]} {
                    set level $candidate
                }
            }
            if {$level eq ""} {
                stop 310 $where "$pin is on no tie of cluster $cluster in the base database: give the level"
            }
        }
        # The base tie first, then the least loaded tie of that level
        set net_name ""
        set candidates [expr {[dict exists $ties $cluster,$level] ? [dict get $ties $cluster,$level] : {}}]
        if {$old in $candidates} {
            set net_name $old
        } else {
            set least 0
            foreach candidate $candidates {
                set loads [expr {[llength [net_pins $candidate]] - 1}]
                if {$loads < $::env(TIE_FANOUT) && ($net_name eq "" || $loads < $least)} {
                    set net_name $candidate
                    set least $loads
                }
            }
        }
        if {$net_name eq ""} {
            stop 313 $where "cluster $cluster has no tie $level with room for $pin"
        }
    } elseif {$kind ne "drive" && [$block findNet $net_name] eq "NULL" && ![dict exists $new_nets $net_name]} {
        stop 304 $where "no net $net_name, and no drive line makes it"
    }
    if {$net_name ne $old} {
        move_pin $pin $old $net_name
    }
    lappend targets [list $kind $iterm $net_name $where]
}

# Results that the list must not leave
set changed {}
dict for {name pins} $pins_of {
    if {[dict exists $new_nets $name]} {
        if {[llength $pins] < 2} {
            stop 308 "$changes_path:[dict get $new_nets $name]" "spare output on $name is left driving nothing"
        }
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [lsort $pins] eq [base_pins $net]} continue
    lappend changed $name
    if {[dict exists $clock_nets $name]} {
        utl::error FLW 314 "the change list changes the pins of clock net $name"
    }
    if {$net ne "NULL" && [llength $pins] == 1} {
        set driver [lindex $pins 0]
        regexp {^(.+)/[^/]+$} $driver -> inst_name
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [spare_cluster $inst] eq ""} {
            utl::error FLW 312 "net $name keeps its driver $driver but loses every load"
        }
    }
}
set changed [lsort $changed]

set report [open $build/reports/metal_eco.txt w]
puts $report "change list $changes_path, base $::env(ECO_BASE)"
puts $report [format "%d changes, %d new nets, %d nets changed, %d clock nets held" \
    [llength $changes] [dict size $new_nets] [llength $changed] [dict size $clock_nets]]
foreach name $changed {
    puts $report [format "  %-40s %s" $name [lsort [dict get $pins_of $name]]]
}
flush $report
if {$check_only} {
    close $report
    puts [exec cat $build/reports/metal_eco.txt]
    utl::info FLW 316 "change list $changes_path passes its check"
    exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Spares and their tie nets carry dont_touch, which refuses any connection.
# The flag is lifted for the edit and set again.
set released {}
foreach target $targets {
    lassign $target kind iterm net_name where
    set objects [list [$iterm getInst]]
    if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
    if {[$block findNet $net_name] ne "NULL"} { lappend objects [$block findNet $net_name] }
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend released $object
        }
    }
}
foreach name [dict keys $new_nets] {
    odb::dbNet_create $block $name
}
set fresh_pins {}
foreach target $targets {
    lassign $target kind iterm net_name where
    if {[$iterm getNet] eq "NULL"} { lappend fresh_pins $iterm }
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
}
foreach object [lsort -unique $released] { $object setDoNotTouch 1 }

# The applied pin sets must be those that the check worked out
foreach name $changed {
    set pins [base_pins [$block findNet $name]]
    if {$pins ne [lsort [dict get $pins_of $name]]} {
        utl::error FLW 317 "net $name came out with pins $pins"
    }
}

# ----------------------------------------------------------------------------
# Nets over the new pins
# ----------------------------------------------------------------------------
# The router crossed unconnected spare pins freely, so a pin that the list
# connects may lie under another net's Metal1 or Metal2. Held there, that
# wiring leaves no access to the pin, and the route ends in shorts on it.
# Such nets are routed again with the changed ones. Clock nets stay held.
set margin [expr {round(0.3 * [$block getDefUnits])}]
set boxes {}
foreach iterm $fresh_pins {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set cleared {}
set covering_clocks {}
foreach net [expr {[llength $boxes] ? [$block getNets] : {}}] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $changed} continue
    set over 0
    $paths begin $wire
    while {!$over && [$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level < 1 || $level > 2} continue
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                    set over 1
                    break
                }
            }
            if {$over} break
        }
    }
    if {!$over} continue
    if {[dict exists $clock_nets [$net getName]]} {
        lappend covering_clocks [$net getName]
    } else {
        lappend cleared [$net getName]
    }
}
puts $report [format "%d nets over newly connected pins routed again: %s" [llength $cleared] [join $cleared " "]]
if {[llength $covering_clocks]} {
    puts $report "clock nets over newly connected pins, held: [join $covering_clocks { }]"
}
set changed [lsort [concat $changed $cleared]]

# ----------------------------------------------------------------------------
# Wiring of the changed nets
# ----------------------------------------------------------------------------
# A changed net left with one pin, a tie that lost its last load, is not
# routed.
set routed {}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend routed $name }
}

foreach {path names} [list $build/changed.txt $changed $build/touched.txt $routed \
                          $build/clock_nets.txt [lsort [dict keys $clock_nets]]] {
    set file [open $path w]
    puts -nonewline $file [join [lmap name $names {string cat $name \n}] ""]
    close $file
}

# Layer adjustments of the base, for the routing session
set file [open $build/layers.tcl w]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer getLayerAdjustment] > 0} {
        puts $file [format "set_global_routing_layer_adjustment %s %.2f" [$layer getName] [$layer getLayerAdjustment]]
    }
}
close $file

write_db  $build/patched.odb
write_def $build/patched.def
puts $report [format "%d nets to route, %d cells and nets released from dont_touch for the edit, took %d s" \
    [llength $routed] [llength [lsort -unique $released]] [expr {[clock seconds] - $stage_start}]]
close $report
puts [exec cat $build/reports/metal_eco.txt]
