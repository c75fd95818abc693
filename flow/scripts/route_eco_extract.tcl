# ============================================================================
# route_eco_extract.tcl  Scaled extraction and electrical misses
# ============================================================================

define_process_corner -ext_model_index 0 X
# The extraction reaches the timer only through a SPEF file.
proc extract_scaled {scale spef} {
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc electrical_misses {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
    set lines [split [utl::redirectStringEnd] \n]
    set misses {}
    foreach line $lines {
        if {[regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin]} {
            lappend misses $pin
        }
    }
    return [lsort -unique $misses]
}
