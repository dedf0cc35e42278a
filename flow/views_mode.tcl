# ==============================================================================
# views_mode.tcl    Hand-off constraints of iqmc in one mode
# ==============================================================================

source flow/setup.tcl

set mode  $::env(IQMC_MODE)
set views build/views
file mkdir $views

read_db $build/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The port budgets resolve to the register nearest the mean clock arrival, so
# the written constraints name that register's clock pin
set ::clock_tree_built 1
read_sdc constraints/iqmc_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/iqmc_$mode.sdc
