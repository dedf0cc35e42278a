# ==============================================================================
# views_corner.tcl    Liberty model and SPEF of iqmc at one corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(IQMC_CORNER)
set views    build/views
file mkdir $views

set_thread_count 8

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

# Only this corner's cells are read, so that every arc of the model is its own
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db [expr {[info exists ::env(IQMC_BUILD)] ? $::env(IQMC_BUILD) : "build/iqmc"}]/6_final.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/iqmc_$corner.spef
read_spef $views/iqmc_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, which would
# hide hold at the top level, so the ports are left undriven here
rename set_driving_cell ""
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc constraints/iqmc_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name iqmc_$corner -cell_name iqmc $views/iqmc_$corner.lib
