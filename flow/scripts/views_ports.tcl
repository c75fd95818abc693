# ============================================================================
# views_ports.tcl  Port timing of the Liberty model against the routed block
# ============================================================================
# The model is timed as the only instance of a wrapper, so that its arcs are
# read as the chip's timer reads them, and the routed netlist in the same
# session at the same slews and load. sta exits 0 on a script error, so every
# error is caught and ends the session with exit 1.

if {[catch {

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
switch $corner {
    slow { set cell_suffix slow_1p08V_125C; set sram_suffix slow_1p08V_125C; set spef slow_1p08V_125C }
    fast { set cell_suffix fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C; set spef fast_1p32V_m40C }
    default { error "unknown corner $corner" }
}
set model_lib $views/platte_sae_$corner.lib
set netlist   $::env(PORTS_NETLIST)
set spef_file $::env(SIGNOFF_SPEF_DIR)/$spef.spef
set report    $views/port_arcs_$corner.txt
foreach file [list $model_lib $netlist $spef_file] {
    if {![file readable $file]} { error "cannot read $file" }
}
set started [clock seconds]

# Constraints
# As in views_timing.tcl, the driving cells are normally left out, so that no
# arc carries a driver's delay.
proc read_constraints {sdc {drivers 0}} {
    if {!$drivers} {
        rename ::set_driving_cell ::sdc_set_driving_cell
        proc ::set_driving_cell {args} {}
    }
    set ::clock_tree_built 1
    sta::redirect_string_begin
    set failed [catch {uplevel #0 [list source $sdc]} message]
    set output [sta::redirect_string_end]
    if {!$drivers} {
        rename ::set_driving_cell {}
        rename ::sdc_set_driving_cell ::set_driving_cell
    }
    if {$failed} { error "reading $sdc failed: $message" }
    puts -nonewline $output
    if {[regexp -line {^.*(Warning.*not found|Error).*$} $output line]} {
        error "$sdc names objects that do not exist: $line"
    }

    # Arcs count from the clock pins, as the model's do, so axi_clk's source
    # latency outside the block is left out
    unset_clock_latency -source [all_clocks]
}

# Arc measurement
# One dict entry per port, arc, clock, clock edge and data edge, in ns. Setup
# is the late data delay from the pin plus the flop's setup less the early
# capture clock latency from the clock pin, hold the late latency plus the
# flop's hold less the early data delay, and an output's delay is its arrival
# after the launching clock edge.
proc edge_name {mark} { expr {$mark eq "^" ? "rise" : "fall"} }

proc measure_ports {inputs outputs} {
    set found {}
    foreach port $inputs {
        foreach side {max min} arc {setup hold} {
            foreach data {rise fall} {
                set ends [find_timing_paths -${data}_from [get_ports $port] -path_delay $side \
                              -group_path_count 10000 -endpoint_path_count 10]
                foreach end $ends {
                    if {[$end is_output_delay] || [$end is_unconstrained]} continue
                    set edge [$end target_clk_edge]
                    if {$edge eq "NULL"} continue
                    set path [$end path]
                    set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
                    set latency [$end target_clk_delay]
                    set margin [$end margin]
                    if {$arc eq "setup"} {
                        set value [expr {$delay + $margin - $latency}]
                    } else {
                        set value [expr {$latency + $margin - $delay}]
                    }
                    set key [list $port $arc [get_name [$edge clock]] [edge_name [$edge transition]] $data]
                    set value [sta::time_sta_ui $value]
                    if {![dict exists $found $key] || $value > [dict get $found $key]} {
                        dict set found $key $value
                    }
                }
            }
        }
    }
    foreach port $outputs {
        foreach side {max min} arc {output_max output_min} {
            foreach data {rise fall} {
                set ends [find_timing_paths -${data}_to [get_ports $port] -path_delay $side \
                              -group_path_count 1000 -endpoint_path_count 1000]
                foreach end $ends {
                    set path [$end path]
                    # Paths from the reset ports through the ready gates are no clocked arcs
                    if {[string first / [get_full_name [[$path start_path] pin]]] < 0} continue
                    if {![regexp {\s(\S+) ([v^]) clk_src } [$path tag] -> clock mark]} {
                        error "no launching clock in the tag of the path to $port: [$path tag]"
                    }
                    set launch [edge_name $mark]
                    set value [expr {[$path arrival] - [[sta::find_clock $clock] time $launch]}]
                    set key [list $port $arc $clock $launch $data]
                    set value [sta::time_sta_ui $value]
                    if {![dict exists $found $key]
                        || ($side eq "max" && $value > [dict get $found $key])
                        || ($side eq "min" && $value < [dict get $found $key])} {
                        dict set found $key $value
                    }
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Liberty model in a one-instance wrapper
# ----------------------------------------------------------------------------
# The cell is renamed in a copy so that it cannot meet the netlist's module of
# the same name.
set model_file [open $model_lib]
set model_text [read $model_file]
close $model_file
set work_dir [file join $views port_work]
file mkdir $work_dir
set renamed [file join $work_dir model_$corner.lib]
set copy [open $renamed w]
puts -nonewline $copy [regsub {\n(\s*)cell\s*\(\s*"?platte_sae"?\s*\)} $model_text "\n\\1cell (platte_sae_model)"]
close $copy
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $renamed

# Clocks of each port's arcs
set clock_ports {}
set port_clocks {}
foreach block [regexp -all -inline -indices {\n    pin\("[^"]+"\)} $model_text] {
    lassign $block from to
    regexp {pin\("([^"]+)"\)} [string range $model_text $from $to] -> name
    set next [string first "\n    pin(\"" $model_text [expr {$to + 1}]]
    if {$next < 0} { set next [string length $model_text] }
    set body [string range $model_text $to $next]
    if {[regexp {clock\s*:\s*true} $body]} { lappend clock_ports $name }
    foreach {- related type} [regexp -all -inline {related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*(\w+)} $body] {
        if {$type in {combinational min_clock_tree_path max_clock_tree_path}} continue
        if {![dict exists $port_clocks $name] || $related ni [dict get $port_clocks $name]} {
            dict lappend port_clocks $name $related
        }
    }
}

# Wrapper netlist
set buses {}
set scalars {}
foreach pin [get_lib_pins platte_sae_$corner/platte_sae_model/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {[$pin is_bus]} {
        regexp {^(\S+)\[(\d+):(\d+)\]$} [$pin bus_name] -> base high low
        lappend buses [list $direction $base $high $low]
    } elseif {![regexp {\[\d+\]$} [get_name $pin]]} {
        lappend scalars [list $direction [get_name $pin]]
    }
}
set names {}
set declarations {}
set connections {}
foreach bus $buses {
    lassign $bus direction base high low
    lappend names $base
    lappend declarations "  $direction \[$high:$low\] $base;"
    lappend connections ".$base\($base\)"
}
foreach scalar $scalars {
    lassign $scalar direction name
    lappend names $name
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($name\)"
}
set wrapper [file join $work_dir wrapper_$corner.v]
set out [open $wrapper w]
foreach module {platte_sae_drivers platte_sae_ports} {
    puts $out "module $module ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  platte_sae_model model ([join $connections {, }]);"
    puts $out "endmodule"
}
close $out
read_verilog $wrapper

# Input slews
# Every input is timed at the slew that the constraints' driving cell gives
# into the model's pin capacitance, sg13g2_buf_4 on data and sg13g2_buf_8 on
# clocks, and applied as an input transition, so that no driver delay enters
# an arc. A second link of the same wrapper then starts from clean constraints.
link_design platte_sae_drivers
read_constraints flow/constraints/clocks_func.tcl 1
read_constraints flow/constraints/common.tcl 1
set input_slews {}
foreach port [all_inputs] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    if {$rise <= 0.0 || $fall <= 0.0} { error "no driver slew at [get_full_name $port]" }
    dict set input_slews [get_full_name $port] [list $rise $fall]
}
set slew_file [open [file join $work_dir input_slews_$corner.tcl] w]
dict for {name slew} $input_slews {
    puts $slew_file [format "set_input_transition -rise %.4f \[get_ports {%s}\]" [lindex $slew 0] $name]
    puts $slew_file [format "set_input_transition -fall %.4f \[get_ports {%s}\]" [lindex $slew 1] $name]
}
close $slew_file

# The model's supply pins are plain inputs, which the netlist does not have.
proc apply_input_slews {slews} {
    dict for {name slew} $slews {
        set port [get_ports -quiet $name]
        if {$port eq ""} continue
        set_input_transition -rise [lindex $slew 0] $port
        set_input_transition -fall [lindex $slew 1] $port
    }
}

# Wrapper constraints
# The clocks are the block's own. Each port gets a zero delay on each clock
# of its arcs, so that every arc starts or ends a timed path.
read_verilog $wrapper
link_design platte_sae_ports
if {[llength [all_clocks]]} { error "the second link kept the constraints of the first" }
read_constraints flow/constraints/clocks_func.tcl
read_constraints flow/constraints/common.tcl
unset_timing_derate
apply_input_slews $input_slews
set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_of [get_full_name $source] [get_name $clock] }
}
set model_inputs {}
set model_outputs {}
dict for {name clocks} $port_clocks {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set add {}
    foreach clock $clocks {
        if {![dict exists $clock_of $clock]} { error "the model's arcs of $name relate to $clock, which carries no clock" }
        set clock_name [dict get $clock_of $clock]
        if {$direction eq "input"} {
            set_input_delay 0.0 -clock $clock_name {*}$add $port
        } else {
            set_output_delay 0.0 -clock $clock_name {*}$add $port
        }
        set add -add_delay
    }
    if {$direction eq "input"} { lappend model_inputs $name } else { lappend model_outputs $name }
}
set model_arcs [measure_ports $model_inputs $model_outputs]
puts "model: [dict size $model_arcs] arcs of [llength $model_inputs] inputs and [llength $model_outputs] outputs"

# ----------------------------------------------------------------------------
# Routed block with the sign-off parasitics
# ----------------------------------------------------------------------------
read_liberty ${sram_lib}_$sram_suffix.lib
read_verilog $netlist
link_design platte_sae
read_spef $spef_file
read_constraints flow/constraints/func.sdc
apply_input_slews $input_slews

set block_inputs {}
set block_outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} { lappend block_inputs $name } else { lappend block_outputs $name }
}

# The block is timed first with the sign-off derates, for reference, and then
# without them, as the model carries none.
set derated_arcs [measure_ports $block_inputs $block_outputs]
unset_timing_derate
set block_arcs [measure_ports $block_inputs $block_outputs]
puts "block: [dict size $block_arcs] arcs of [llength $block_inputs] inputs and [llength $block_outputs] outputs"

# ----------------------------------------------------------------------------
# One line per port and arc
# ----------------------------------------------------------------------------
# Each figure is the worse of the two data edges, and the difference is the
# larger one of the two edges, model less block. A data edge that only one
# side times leaves the difference empty.
proc worse {arc values} {
    if {$arc eq "output_min"} { return [tcl::mathfunc::min {*}$values] }
    return [tcl::mathfunc::max {*}$values]
}

set arcs {}
foreach source [list $model_arcs $block_arcs] {
    dict for {key value} $source {
        dict set arcs [lrange $key 0 3] 1
    }
}
set lines {}
foreach arc [lsort -dictionary [dict keys $arcs]] {
    set own {}
    set model {}
    set derated {}
    set difference ""
    set one_sided 0
    foreach data {rise fall} {
        set key [list {*}$arc $data]
        set has_own [dict exists $block_arcs $key]
        set has_model [dict exists $model_arcs $key]
        if {$has_own} {
            lappend own [dict get $block_arcs $key]
            lappend derated [dict get $derated_arcs $key]
        }
        if {$has_model} { lappend model [dict get $model_arcs $key] }
        if {$has_own != $has_model} { set one_sided 1 }
        if {$has_own && $has_model} {
            set step [expr {[dict get $model_arcs $key] - [dict get $block_arcs $key]}]
            if {$difference eq "" || abs($step) > abs($difference)} { set difference $step }
        }
    }
    if {$one_sided} { set difference "" }
    set kind [lindex $arc 1]
    set fields [list {*}$arc]
    foreach values [list $own $model {} $derated] {
        if {[llength $values]} {
            lappend fields [format %.4f [worse $kind $values]]
        } elseif {$difference ne "" && [llength $fields] == 6} {
            lappend fields [format %.4f $difference]
        } else {
            lappend fields -
        }
    }
    lappend lines [format "%-18s %-10s %-10s %-4s %9s %9s %9s %9s" {*}$fields]
}

set out [open $report w]
puts $out "# port arc clock edge block model difference block_derated (ns, $corner)"
puts $out "# inputs at their drivers' slews, outputs at the constraints' load"
puts $out [join $lines \n]
puts $out "# end of [llength $lines] arcs"
close $out

# The same arcs by data edge, from which views_min_arcs.py lowers the cell_rise
# and cell_fall tables of a minimum arc each by its own edge's difference
set edge_lines {}
foreach arc [lsort -dictionary [dict keys $arcs]] {
    foreach data {rise fall} {
        set key [list {*}$arc $data]
        set fields [list {*}$arc $data]
        foreach source [list $block_arcs $model_arcs] {
            lappend fields [expr {[dict exists $source $key] ? [format %.4f [dict get $source $key]] : "-"}]
        }
        lappend edge_lines [format "%-18s %-10s %-10s %-4s %-4s %9s %9s" {*}$fields]
    }
}
set out [open $report.edges w]
puts $out "# port arc clock edge data_edge block model (ns, $corner)"
puts $out [join $edge_lines \n]
puts $out "# end of [llength $edge_lines] arcs"
close $out
puts "[llength $lines] port arcs written to $report in [expr {[clock seconds] - $started}] s"

} message]} {
    puts "Error: views_ports.tcl: $message"
    exit 1
}
