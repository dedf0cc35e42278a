# ==============================================================================
# shift_hold.tcl    Hold repair of iqmc under the shift constraints
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 9_cts shift

# In shift mode every tree carries scan_clk, so the ring's crossings into the
# qtr domain, asynchronous in func, become paths of one clock with the trees'
# skew as hold: sign-off read -97.4 ps at SS on 61 to 85 of them (r08), where
# the flow had repaired hold under the func constraints only. This session reads
# the shift constraints alone, since the two modes' clocks and exceptions cannot
# share one session.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Path ends of one search are freed by the next, so the worst slack is read at once
proc hold_figures {label} {
    set worst [sta::worst_slack -min]
    set failing [find_timing_paths -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    puts [format "shift hold %s: worst %.1f ps, %d endpoints below 0" $label $worst [llength $failing]]
}

# The margin is the func repair's: at r08 it left no internal hold miss at
# sign-off, and the estimated trees here are slower, and further apart, than
# the extracted ones. With 25 ps the repair took 4,645 buffers for 85 endpoints.
hold_figures before
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
hold_figures after

save_stage 9_shift_hold
