# ==============================================================================
# global_place.tcl    Timing-driven global placement of iqmc
# ==============================================================================

source flow/setup.tcl
load_stage 4_scan

# Synthesis buffers go, and every switching port gets its own buffer
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Pins and macros are fixed by the floorplan, so one pass places every cell
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_global_place
