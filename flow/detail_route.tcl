# ==============================================================================
# detail_route.tcl    Detailed routing of iqmc
# ==============================================================================

source flow/setup.tcl
source flow/route_report.tcl
set ::clock_tree_built 1
load_stage 10_global_route

set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc $reports/11_detail_route.drc \
    -output_maze $reports/11_detail_route.maze \
    -verbose 1

# Diodes for what is left, and a second pass that routes only their changes
if {[repair_antennas -iterations 3]} {
    detailed_route \
        -output_drc $reports/11_detail_route_antenna.drc \
        -verbose 1
}
set antennas [check_antennas -report_file $reports/11_antennas.txt]

set markers [drt::detailed_route_num_drvs]

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

save_stage 11_detail_route

# ------------------------------------------------------------------------------
# Figures on extracted parasitics
# ------------------------------------------------------------------------------

# The database is saved first, because extraction drops the router's patches
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_detail_route.spef
read_spef $build/11_detail_route.spef
report_route_stage 11_detail_route [list drc_markers $markers unrouted_nets $unrouted antenna_nets $antennas]

# What is left goes on to fill and GDS, so that sign-off judges and lists it
if {$markers > 0 || $unrouted > 0 || $antennas > 0} {
    puts "WARNING: detailed routing left $markers DRC markers, $unrouted unrouted nets and $antennas antenna nets"
}
