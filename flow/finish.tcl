# ==============================================================================
# finish.tcl    Fill, final checks and final database of iqmc
# ==============================================================================

source flow/setup.tcl
source flow/route_report.tcl
set ::clock_tree_built 1
load_stage 13_clock_eco

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to the
# wires over them. Each gap takes fillers of its neighbours' threshold implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database and DEF
# ------------------------------------------------------------------------------

save_stage 6_final

# The DEF feeds the GDS stream, which must not carry the notch obstructions
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $build/6_final.def

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_route_stage 6_final
