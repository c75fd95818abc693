# ============================================================================
# spare_report.tcl  Spare clusters, their mix, reach and ties
# ============================================================================

set database $::env(SPARE_DB)
set report_path $::env(SPARE_REPORT)
set reach_limit $::env(SPARE_REACH_LIMIT)
file delete -force $report_path
if {![file exists $database]} {
    utl::error CHK 60 "database $database is missing"
}
read_db $database

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram_lib}_slow_1p08V_125C.lib
if {[catch {source flow/constraints/func.sdc} message]} {
    utl::error CHK 61 "reading func.sdc failed: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures {}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set clusters [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^(spare_c[0-9]+)_([a-z]+[0-9]+)$} $name -> cluster role]} {
        lappend failures "$name is named outside the spare_cNNN_ROLE pattern"
        continue
    }
    dict lappend clusters $cluster $inst
    dict incr masters [[$inst getMaster] getName]
}
if {![dict size $clusters]} {
    utl::error CHK 62 "$database holds no spare cell"
}

# Clock of each cluster's flops, from the timer
set clock_of [dict create]
foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        dict set clock_of [$inst getName] $clock_name
    }
}

set mix ""
set boxes [dict create]
dict for {cluster insts} $clusters {
    set lx ""
    set clocks {}
    set roles {}
    foreach inst $insts {
        set box [$inst getBBox]
        if {$lx eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
        }
        set lx [expr {min($lx, [$box xMin])}]
        set ly [expr {min($ly, [$box yMin])}]
        set ux [expr {max($ux, [$box xMax])}]
        set uy [expr {max($uy, [$box yMax])}]
        lappend roles [string range [$inst getName] [string length ${cluster}_] end]:[[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential]} {
            if {[dict exists $clock_of [$inst getName]]} {
                lappend clocks [dict get $clock_of [$inst getName]]
            } else {
                lappend failures "[$inst getName] is clocked by no clock of the constraints"
            }
        }
        if {![$inst isFixed]} {
            lappend failures "[$inst getName] is not fixed in place"
        }
    }
    set roles [lsort $roles]
    if {$mix eq ""} { set mix $roles }
    if {$roles ne $mix} {
        lappend failures "$cluster holds another mix than the first cluster"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        lappend failures "$cluster has flops on [llength $clocks] clocks ([join $clocks {, }])"
    }
    dict set boxes $cluster [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] [join $clocks ,] \
        [um [expr {$ux - $lx}]] [um [expr {$uy - $ly}]]]
}

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------
# In the base layers every input but the flops' clock and scan pins is on a
# tie of its own cluster, each tie within the fanout limit, and no output but
# a flop's scan path drives anything. A change list may rewire them, so
# SPARE_CHANGED lists the pins that a change is allowed to move.
# Pins that a net reaches through buffers and delay cells, which hold repair
# puts on the scan path in shift mode
proc scan_loads {net} {
    set loads {}
    # The flop that ends a chain drives its scan_out port, which counts as a
    # scan input, and an antenna diode on the way is no load (run r25:
    # spare_c002_flop0 ends chain 3 through two buffers and a diode).
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} { lappend loads SCD } else { lappend loads [$bterm getName] }
    }
    foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        set master [[$other getInst] getMaster]
        if {[$master getName] eq "sg13g2_antennanp"} continue
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            set output [[$other getInst] findITerm X]
            if {[$output getNet] ne "NULL"} { lappend loads {*}[scan_loads [$output getNet]] }
        } else {
            lappend loads [[$other getMTerm] getName]
        }
    }
    return $loads
}

set changed [expr {[info exists ::env(SPARE_CHANGED)] ? $::env(SPARE_CHANGED) : ""}]
set tied 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    regexp {^(spare_c[0-9]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        if {"$name/$pin" in $changed} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$pin in {CLK SCE SCD}} continue
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                if {$net ne "NULL"} { lappend failures "$name/$pin is on [$net getName]" }
                continue
            }
            if {$net eq "NULL"} {
                lappend failures "$name/$pin is open"
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![string match ${cluster}_tie* [$driver getName]]} {
                lappend failures "$name/$pin is not on a tie of $cluster"
                continue
            }
            incr tied
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads {}
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { lappend loads [[$other getMTerm] getName] }
            }
            if {[string match ${cluster}_tie* $name]} {
                if {[llength $loads] > $::env(TIE_FANOUT)} {
                    lappend failures "$name drives [llength $loads] loads, above $::env(TIE_FANOUT)"
                }
            } elseif {[[$inst getMaster] isSequential]} {
                if {[lsort -unique [scan_loads $net]] ni {SCD {}}} {
                    lappend failures "$name/$pin drives more than a scan input"
                }
            } elseif {[llength $loads] || [llength [$net getBTerms]]} {
                lappend failures "$name/$pin drives [$net getName]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Manhattan distance from each core_clk or axi_clk register to the nearest
# cluster's centre
set worst 0
set worst_name ""
set registers 0
foreach clock {core_clk axi_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        lassign [centre $inst] x y
        set nearest ""
        dict for {cluster box} $boxes {
            set distance [expr {abs([lindex $box 0] - $x) + abs([lindex $box 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        incr registers
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
    }
}
if {[um $worst] > $reach_limit} {
    lappend failures [format "reach %.1f um at %s, above %.1f um" [um $worst] $worst_name $reach_limit]
}

# Lane strips
# Each lane's write region holds a cluster on that lane's clock.
for {set lane 0} {$lane < 4} {incr lane} {
    set region [$block findRegion lane${lane}_write]
    if {$region eq "NULL"} {
        lappend failures "no write region of lane $lane"
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set found 0
    dict for {cluster values} $boxes {
        lassign $values x y clocks
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] && $clocks eq "lane_clk$lane"} {
            set found 1
        }
    }
    if {!$found} {
        lappend failures "lane $lane's strip holds no cluster on lane_clk$lane"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_path w]
puts $report "# Generated by tests/signoff/spare_report.tcl from $database"
puts $report ""
puts $report "Spare cells by type"
set total 0
set area 0.0
foreach master [lsort [dict keys $masters]] {
    set count [dict get $masters $master]
    set cell [[ord::get_db] findMaster $master]
    set cell_area [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
    puts $report [format "  %-22s %5d  %9.1f um2" $master $count [expr {$count * $cell_area}]]
    incr total $count
    set area [expr {$area + $count * $cell_area}]
}
puts $report [format "  %-22s %5d  %9.1f um2" total $total $area]
puts $report ""
set by_clock [dict create]
dict for {cluster values} $boxes { dict incr by_clock [lindex $values 2] }
puts $report [format "Clusters        %d, %d cells each (%s)" [dict size $clusters] [llength $mix] \
    [join [lmap role $mix {lindex [split $role :] 0}] " "]]
puts $report "Flop clocks     [join [lmap {clock count} $by_clock {string cat $clock " " $count}] {, }]"
puts $report "Tied inputs     $tied"
puts $report [format "Reach           %.1f um over %d core_clk and axi_clk registers (worst %s), limit %.1f um" \
    [um $worst] $registers $worst_name $reach_limit]
puts $report ""
puts $report [format "%-12s %9s %9s %8s %7s  %s" Cluster "x (um)" "y (um)" "w (um)" "h (um)" Clock]
foreach cluster [lsort [dict keys $boxes]] {
    lassign [dict get $boxes $cluster] x y clocks width height
    puts $report [format "%-12s %9.1f %9.1f %8.1f %7.1f  %s" $cluster [um $x] [um $y] $width $height $clocks]
}
puts $report ""
foreach failure $failures {
    puts $report "FAIL: $failure"
}
puts $report "spare_report [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
puts [format "spare_report: %d clusters, %d cells, reach %.1f um, %d failures" \
    [dict size $clusters] $total [um $worst] [llength $failures]]
if {[llength $failures]} {
    utl::error CHK 63 "[llength $failures] spare cell failures, see $report_path"
}
