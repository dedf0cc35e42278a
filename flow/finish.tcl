# ==============================================================================
# finish.tcl    Fill, final checks and final database of iqmc
# ==============================================================================

source flow/setup.tcl
source flow/route_report.tcl
set ::clock_tree_built 1
load_stage 11_detail_route

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to the
# wires over them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# The notch belongs to the feedback receiver: an instance or signal wire of this
# block inside it stops the stage
set dbu [$block getDbUnitsPerMicron]
set notch [lmap value {120 140 200 280} {expr {$value * $dbu}}]

proc in_notch {box} {
    global notch
    lassign $notch x1 y1 x2 y2
    return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

set intruders {}
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
        lappend intruders [$inst getName]
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [in_notch [$wire getBBox]]} {
        lappend intruders [$net getName]
    }
}
if {[llength $intruders]} {
    error "in the notch: [lrange $intruders 0 9]"
}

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
write_spef build/route/6_final.spef
read_spef build/route/6_final.spef
report_route_stage 6_final
