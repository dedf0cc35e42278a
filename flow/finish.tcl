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
# block inside it stops the stage. The notch is bounded by the die on two sides,
# so a wire that enters it has a path point or via inside it.
set die   [$block getDieArea]
set notch [list [expr {[$die xMin] + round(0.6 * [$die dx])}] [expr {[$die yMin] + round(0.5 * [$die dy])}] \
                [$die xMax] [$die yMax]]

proc in_notch {x1 y1 x2 y2} {
    global notch
    lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
    return [expr {$x2 > $notch_x1 && $x1 < $notch_x2 && $y2 > $notch_y1 && $y1 < $notch_y2}]
}

proc wire_in_notch {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set found 0
    while {!$found} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                             $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            lassign [$decoder getPoint] x y
            set found [in_notch $x $y $x $y]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set found [in_notch {*}[$decoder getRect]]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $found
}

set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders [$inst getName]
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_in_notch $wire]} {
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
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_route_stage 6_final
