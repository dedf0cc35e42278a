# ==============================================================================
# repair.tcl    Electrical and setup repair of iqmc after placement
# ==============================================================================

source flow/setup.tcl
load_stage 6_scan_stitch

estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10

# Setup is repaired against the worst of both corners, which is the slow one;
# hold waits for the clock tree
repair_timing -setup -setup_margin 0 -repair_tns 100

report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 7_repair
