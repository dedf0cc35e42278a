# ==============================================================================
# detail_place.tcl    Legalization and detailed placement of iqmc
# ==============================================================================

source flow/setup.tcl
load_stage 7_repair

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_detail_place
