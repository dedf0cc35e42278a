# ==============================================================================
# route_common.tcl    Detailed route and extraction shared by route stages
# ==============================================================================

set route_signal_layers M2-M7
set route_clock_layers  M4-M7

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Diodes for what the route leaves, and a second pass that routes only their
# changes. Returns the markers, unrouted nets and antenna nets left.
proc route_detail {stage args} {
    global build
    set reports $build/reports
    file mkdir $reports
    detailed_route -output_drc $reports/$stage.drc -verbose 1 {*}$args
    if {[repair_antennas -iterations 3]} {
        detailed_route -output_drc $reports/${stage}_antenna.drc -verbose 1
    }
    set antennas [check_antennas -report_file $reports/${stage}_antennas.txt]
    return [list drc_markers [drt::detailed_route_num_drvs] unrouted_nets [unrouted_nets] \
        antenna_nets $antennas]
}

proc route_warning {stage figures} {
    if {[dict get $figures drc_markers] > 0 || [dict get $figures unrouted_nets] > 0
        || [dict get $figures antenna_nets] > 0} {
        puts "WARNING: $stage left [dict get $figures drc_markers] DRC markers,\
            [dict get $figures unrouted_nets] unrouted nets and [dict get $figures antenna_nets] antenna nets"
    }
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Run after the database is saved, because extraction drops the router's
# patches. The kit has one rule set, so every corner reads the same file.
proc extract_stage {stage} {
    global build platform corners
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$stage.spef
    foreach corner $corners {
        read_spef -corner $corner $build/$stage.spef
    }
}
