# ==============================================================================
# detail_route.tcl    Detailed routing of iqmc
# ==============================================================================

source flow/setup.tcl
source flow/route_report.tcl
source flow/route_common.tcl
set ::clock_tree_built 1
load_stage 10_global_route

set reports $build/reports
file mkdir $reports

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set figures [route_detail 11_detail_route -output_maze $reports/11_detail_route.maze]
save_stage 11_detail_route

# ------------------------------------------------------------------------------
# Figures on extracted parasitics
# ------------------------------------------------------------------------------

# What is left goes on to fill and GDS, so that sign-off judges and lists it
extract_stage 11_detail_route
report_route_stage 11_detail_route $figures
route_warning 11_detail_route $figures
