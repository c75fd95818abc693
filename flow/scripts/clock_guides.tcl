# ============================================================================
# clock_guides.tcl  Route guides that hold the clock trunks and spines to
#                   their layers
# ============================================================================
# The global router gives no net a layer range of its own. Left to it, the
# spines, which carry core_clk and axi_clk 2.1 mm up the block to the stripe
# taps, were routed on Metal2 (run r07), where the spine driver reached the
# tap of stripe 1 0.740 ns late, against about 0.05 ns on TopMetal1. The
# detailed router follows the guides in the database, so each trunk and spine
# net gets new guides once global routing is done: one run on its own layer
# over the gcells that its pins span, and a stack from Metal1 up to that layer
# in each pin's gcell. Returns the number of nets whose guides were replaced.

# Gcell index of a coordinate in database units on a grid's lines
proc gcell_index {lines coordinate} {
    set index 0
    foreach line $lines {
        if {$line > $coordinate} break
        incr index
    }
    return [expr {max(0, $index - 1)}]
}

# Replaces a net's guides with a run on one layer and a stack at each pin
proc hold_net_to_layer {net layer_name} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set grid  [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    lappend xs [$die xMax]
    lappend ys [$die yMax]

    set layer [$tech findLayer $layer_name]
    set level [$layer getRoutingLevel]
    set stack {}
    foreach candidate [$tech getLayers] {
        set candidate_level [$candidate getRoutingLevel]
        if {$candidate_level >= 1 && $candidate_level <= $level} {
            lappend stack $candidate
        }
    }

    set cells {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend cells [list [gcell_index $xs $x] [gcell_index $ys $y]]
    }
    if {[llength $cells] < 2} {
        utl::error FLW 140 "clock net [$net getName] has [llength $cells] pins"
    }
    set columns [lmap cell $cells {lindex $cell 0}]
    set rows    [lmap cell $cells {lindex $cell 1}]
    set column_lo [tcl::mathfunc::min {*}$columns]
    set column_hi [tcl::mathfunc::max {*}$columns]
    set row_lo    [tcl::mathfunc::min {*}$rows]
    set row_hi    [tcl::mathfunc::max {*}$rows]

    $net clearGuides
    # The run on the held layer, over every gcell between the pins
    odb::dbGuide_create $net $layer $layer \
        [odb::new_Rect [lindex $xs $column_lo] [lindex $ys $row_lo] [lindex $xs [expr {$column_hi + 1}]] [lindex $ys [expr {$row_hi + 1}]]] 0
    # A stack of vias from each pin up to the held layer
    foreach cell [lsort -unique $cells] {
        lassign $cell column row
        set rect [odb::new_Rect [lindex $xs $column] [lindex $ys $row] [lindex $xs [expr {$column + 1}]] [lindex $ys [expr {$row + 1}]]]
        foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
            set guide [odb::dbGuide_create $net $lower $upper $rect 0]
            if {[$lower getRoutingLevel] == 1} { $guide setIsConnectedToTerm 1 }
        }
    }
    utl::info FLW 141 [format "%s held to %s over gcell columns %d-%d and rows %d-%d, %d pins" \
        [$net getName] $layer_name $column_lo $column_hi $row_lo $row_hi [llength $cells]]
}

proc hold_clock_nets_to_layers {} {
    set block [ord::get_db_block]
    set held 0
    foreach {pattern layer} [list *_clk_trunk $::env(TRUNK_LAYER) *_clk_spine $::env(SPINE_LAYER)] {
        foreach net [$block getNets] {
            if {[string match $pattern [$net getName]]} {
                hold_net_to_layer $net $layer
                incr held
            }
        }
    }
    if {$held != 4} {
        utl::error FLW 142 "found $held trunk and spine nets, expected 4"
    }
    return $held
}
