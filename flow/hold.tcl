# ==============================================================================
# hold.tcl    Hold repair of iqmc at one corner and mode
# ==============================================================================

# IQMC_FROM names the stage to repair, IQMC_CORNER the one corner loaded (see
# setup.tcl), IQMC_MODE the constraints, and IQMC_ROUTED=1 a globally routed
# database, whose repaired nets get new guides.
source flow/setup.tcl
source flow/route_report.tcl
set ::clock_tree_built 1
set mode   [expr {[info exists ::env(IQMC_MODE)] ? $::env(IQMC_MODE) : "func"}]
set routed [expr {[info exists ::env(IQMC_ROUTED)] && $::env(IQMC_ROUTED)}]
set stage  $::env(IQMC_STAGE)
load_stage $::env(IQMC_FROM) $mode

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$routed} {
    source flow/route_common.tcl
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set_global_routing_layer_adjustment $route_signal_layers 0.25
    global_route -start_incremental
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Path ends of one search are freed by the next, so the worst slack is read at once
proc hold_figures {label} {
    global mode corners
    set worst [sta::worst_slack -min]
    set failing [find_timing_paths -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    puts [format "hold %s %s %s: worst %.1f ps, %d endpoints below 0" \
        $mode $corners $label $worst [llength $failing]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The 10 ps margin left no internal hold miss at sign-off at r08, where the
# estimated trees were slower, and further apart, than the extracted ones
hold_figures before
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

detailed_placement
if {$routed} {
    global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
check_placement -verbose
hold_figures after
report_route_stage $stage

save_stage $stage
