# ==============================================================================
# cell.tcl    Moves one buffer into the notch
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMin] + round(0.8 * [$die dx])}] [expr {[$die yMin] + round(0.75 * [$die dy])}]
        break
    }
}
