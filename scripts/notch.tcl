# ==============================================================================
# notch.tcl    Nothing of iqmc in the receiver's notch
# ==============================================================================
#
# CHECK_DATABASE=X.odb [CHECK_EDIT=case.tcl] openroad -exit -no_init scripts/notch.tcl

proc finish {verdict message} {
    puts "notch: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {
    if {![info exists ::env(CHECK_DATABASE)] || ![file readable $::env(CHECK_DATABASE)]} {
        error "no readable database in CHECK_DATABASE"
    }
    read_db $::env(CHECK_DATABASE)
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # The notch is the northeast 40% of the width by 50% of the height
    set die [$block getDieArea]
    if {[$die dx] <= 0 || [$die dy] <= 0} {
        error "the database has no die area"
    }
    set notch [list [expr {[$die xMin] + round(0.6 * [$die dx])}] [expr {[$die yMin] + round(0.5 * [$die dy])}] \
                    [$die xMax] [$die yMax]]
} message]} {
    finish FAIL "cannot check: $message"
}

proc overlaps {x1 y1 x2 y2} {
    global notch
    lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
    return [expr {$x2 > $notch_x1 && $x1 < $notch_x2 && $y2 > $notch_y1 && $y1 < $notch_y2}]
}

# The notch meets the die on two sides, so a wire that enters it has a path
# point inside it. Vias and patches stand on path points.
set decoder [odb::dbWireDecoder]

proc wire_enters {wire} {
    global decoder
    $decoder begin $wire
    set found 0
    while {!$found} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set found [overlaps $x $y $x $y]
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Cells, wires and straps
# ------------------------------------------------------------------------------

set failures {}
set cells    0
set wires    0
set shapes   0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    incr cells
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend failures "instance [$inst getName]"
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wires
        if {[wire_enters $wire]} {
            lappend failures "wire of [$net getName]"
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr shapes
            if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend failures "supply shape of [$net getName] on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}

set summary [format "%d instances, %d routed nets, %d supply shapes, notch (%.1f %.1f) to (%.1f %.1f) um" \
    $cells $wires $shapes {*}[lmap value $notch {expr {double($value) / $dbu}}]]
if {[llength $failures]} {
    finish FAIL "[llength $failures] in the notch, such as [lindex $failures 0]; $summary"
}
finish PASS $summary
