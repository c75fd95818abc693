# ============================================================================
# route_check.tcl  Opens in the routed wiring, read through extraction
# ============================================================================
# A net whose routing leaves a load unconnected gets a parasitic network that
# misses that load, and the timer lists its driver as partially annotated.
# That shows the open pad net of run r10, where the router reported no
# violation. The extraction must have been read back with read_spef first.
#
# OpenROAD's extraction also leaves the nets of the trunk, tap and lane clock
# buffers built by clock_trunk.tcl partly unannotated on a clean route (34
# drivers on run r11's detailed route, whose sign-off found no open), since
# those nets share their names with instances. The ECO stage's sessions rename
# those instances first, which leaves the baseline of the routed database
# empty (run r22), and compare the list against that baseline.
#
# Returns the drivers whose network misses a load: partially annotated ones,
# and unannotated ones whose net has a load. Fails on output that it cannot
# parse. The counts go to the report.
proc connectivity_opens {report title} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set lines [split [utl::redirectStringEnd] \n]

    # A driver line is indented by one space, each unannotated load of a
    # partially annotated driver by two.
    set counts  [dict create]
    set drivers [dict create unannotated {} partial {}]
    set section ""
    foreach line $lines {
        if {[regexp {^Found (\d+) unannotated drivers\.$} [string trim $line] -> count]} {
            dict set counts unannotated $count
            set section unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} [string trim $line] -> count]} {
            dict set counts partial $count
            set section partial
        } elseif {[string trim $line] eq ""} {
            continue
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
            dict lappend drivers $section $name
        } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
            continue
        } elseif {$section ne ""} {
            utl::error FLW 173 "report_parasitic_annotation printed a line that is not parsed: '$line'"
        }
    }
    foreach section {unannotated partial} {
        if {![dict exists $counts $section]} {
            utl::error FLW 170 "report_parasitic_annotation printed no count of $section drivers"
        }
        if {[llength [dict get $drivers $section]] != [dict get $counts $section]} {
            utl::error FLW 171 "report_parasitic_annotation counted [dict get $counts $section] $section\
                drivers but listed [llength [dict get $drivers $section]]"
        }
    }

    set opens [dict get $drivers partial]
    set block [ord::get_db_block]
    set floating 0
    foreach name [dict get $drivers unannotated] {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
            set net [$bterm getNet]
        } else {
            utl::error FLW 172 "unannotated driver $name names no pin or port"
        }
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr loads }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
            }
        }
        if {$loads} {
            lappend opens $name
        } else {
            incr floating
        }
    }
    puts $report [format "connectivity, %s: %d drivers partially annotated, %d unannotated of which %d drive no load" \
        $title [dict get $counts partial] [dict get $counts unannotated] $floating]
    foreach name [lsort $opens] { puts $report "  misses a load: $name" }
    flush $report
    return [lsort $opens]
}
