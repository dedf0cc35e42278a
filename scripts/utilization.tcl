# ==============================================================================
# utilization.tcl    Cell and macro utilization over the L
# ==============================================================================
#
# CHECK_DATABASE=X.odb CHECK_BAND="50 56" [CHECK_EDIT=case.tcl] openroad -exit -no_init scripts/utilization.tcl
# The band is in percent.

proc finish {verdict message} {
    puts "utilization: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {
    set band $::env(CHECK_BAND)
    lassign $band lowest highest
    if {[llength $band] != 2 || ![string is double -strict $lowest] || ![string is double -strict $highest] ||
        $lowest >= $highest} {
        error "band \"$band\" is not two percentages, lowest first"
    }

    if {![info exists ::env(CHECK_DATABASE)] || ![file readable $::env(CHECK_DATABASE)]} {
        error "no readable database in CHECK_DATABASE"
    }
    read_db $::env(CHECK_DATABASE)
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # --------------------------------------------------------------------------
    # L core area
    # --------------------------------------------------------------------------

    set core [$block getCoreArea]
    if {[$core dx] <= 0 || [$core dy] <= 0} {
        error "the database has no core area"
    }
    # The notch is the northeast 40% of the width by 50% of the height
    set die [$block getDieArea]
    set notch_x1 [expr {double([$die xMin] + 0.6 * [$die dx]) / $dbu}]
    set notch_y1 [expr {double([$die yMin] + 0.5 * [$die dy]) / $dbu}]
    set notch_x2 [expr {double([$die xMax]) / $dbu}]
    set notch_y2 [expr {double([$die yMax]) / $dbu}]
    set core_x1 [expr {double([$core xMin]) / $dbu}]
    set core_y1 [expr {double([$core yMin]) / $dbu}]
    set core_x2 [expr {double([$core xMax]) / $dbu}]
    set core_y2 [expr {double([$core yMax]) / $dbu}]
    set notch_width  [expr {max(0.0, min($notch_x2, $core_x2) - max($notch_x1, $core_x1))}]
    set notch_height [expr {max(0.0, min($notch_y2, $core_y2) - max($notch_y1, $core_y1))}]
    if {$notch_width == 0.0 || $notch_height == 0.0} {
        error "the notch misses the core box ($core_x1 $core_y1 $core_x2 $core_y2)"
    }
    set l_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $notch_width * $notch_height}]

    # --------------------------------------------------------------------------
    # Cells and macros
    # --------------------------------------------------------------------------

    # Fill and decap cells (CORE SPACER) only take up what is left over
    set cell_area  0.0
    set macro_area 0.0
    set cells      0
    set macros     0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macros
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {$cells == 0} {
        error "the database has no standard cells"
    }
} message]} {
    finish FAIL "cannot measure: $message"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set figures [format "%.1f%% over the L (%d cells %.0f um2, %d macros %.0f um2, L core %.0f um2), band %g%% to %g%%" \
    $utilization $cells $cell_area $macros $macro_area $l_area $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
    finish FAIL $figures
}
finish PASS $figures
