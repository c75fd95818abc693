# ============================================================================
# share_ties.tcl  Tie cells shared by nearby loads of one module
# ============================================================================

proc module_of {inst} {
    set name [$inst getName]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc tie_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Ties of one kind
# Floorplanning gives every load its own tie, so global placement puts each
# tie beside its load. Here the loads of one module are clustered greedily from
# west to east: a seed takes its nearest free loads within the reach, up to the
# fanout limit, and the cluster keeps one of its ties, moved to its centroid.
# Nets that reach a port keep their tie untouched, and so do the spare
# clusters' own ties.
proc share_ties {master port} {
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set fanout $::env(TIE_FANOUT)
    set reach  [expr {round($::env(TIE_REACH) * $dbu)}]

    set ties {}
    set modules [dict create]
    set before 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]]} continue
        incr before
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        lappend ties $inst
        foreach iterm [tie_loads $net] {
            set box [$iterm getBBox]
            dict lappend modules [module_of [$iterm getInst]] \
                [list $iterm [$box xCenter] [$box yCenter] $inst]
        }
    }

    # Clusters
    set clusters {}
    dict for {module loads} $modules {
        set loads [lsort -integer -index 1 $loads]
        set bins [dict create]
        set index 0
        foreach load $loads {
            dict lappend bins [expr {[lindex $load 1] / $reach}],[expr {[lindex $load 2] / $reach}] $index
            incr index
        }
        set taken [lrepeat [llength $loads] 0]
        set index 0
        foreach seed $loads {
            if {[lindex $taken $index]} { incr index; continue }
            lassign $seed - seed_x seed_y
            set bin_x [expr {$seed_x / $reach}]
            set bin_y [expr {$seed_y / $reach}]
            set near {}
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
                    if {![dict exists $bins $key]} continue
                    foreach other [dict get $bins $key] {
                        if {[lindex $taken $other]} continue
                        lassign [lindex $loads $other] - x y
                        set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                        if {$distance <= $reach} { lappend near [list $other $distance] }
                    }
                }
            }
            set cluster {}
            foreach pick [lrange [lsort -integer -index 1 $near] 0 [expr {$fanout - 1}]] {
                set other [lindex $pick 0]
                lset taken $other 1
                lappend cluster [lindex $loads $other]
            }
            lappend clusters $cluster
            incr index
        }
    }

    # Reconnection
    # A cluster keeps the tie of one of its own loads where it can. A tie that
    # drove several loads (after buffer removal) may already serve another
    # cluster, and then a spare tie of the same kind is taken.
    set kept [dict create]
    foreach cluster $clusters {
        set driver ""
        foreach load $cluster {
            set tie [lindex $load 3]
            if {![dict exists $kept $tie]} { set driver $tie; break }
        }
        if {$driver eq ""} {
            foreach tie $ties {
                if {![dict exists $kept $tie]} { set driver $tie; break }
            }
        }
        if {$driver eq ""} {
            utl::error FLW 33 "no $master is left to drive a cluster"
        }
        dict set kept $driver 1

        set net [[$driver findITerm $port] getNet]
        set sum_x 0
        set sum_y 0
        foreach load $cluster {
            lassign $load iterm x y
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $cluster]
        $driver setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $driver setPlacementStatus PLACED
    }

    # Removal of the spare ties
    foreach tie $ties {
        if {[dict exists $kept $tie]} continue
        set net [[$tie findITerm $port] getNet]
        if {[llength [tie_loads $net]]} {
            utl::error FLW 34 "[$tie getName] still has loads"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }

    set after [expr {$before - [llength $ties] + [dict size $kept]}]
    utl::info FLW 32 [format "%s: %d ties before sharing, %d after, loads at most %.1f um from their tie" \
        $master $before $after [check_ties $master $port]]
}

# Fanout of every tie of one kind, and the longest distance to a load in um
proc check_ties {master port} {
    set block   [ord::get_db_block]
    set fanout  $::env(TIE_FANOUT)
    set longest 0
    foreach tie [$block getInsts] {
        if {[[$tie getMaster] getName] ne $master} continue
        set net [[$tie findITerm $port] getNet]
        if {$net eq "NULL"} continue
        set loads [tie_loads $net]
        if {[llength $loads] > $fanout} {
            utl::error FLW 35 "[$tie getName] drives [llength $loads] loads, above $fanout"
        }
        lassign [$tie getLocation] tie_x tie_y
        foreach iterm $loads {
            set box [$iterm getBBox]
            set distance [expr {abs([$box xCenter] - $tie_x) + abs([$box yCenter] - $tie_y)}]
            if {$distance > $longest} { set longest $distance }
        }
    }
    return [expr {double($longest) / [$block getDefUnits]}]
}
