# ==============================================================================
# notch_cell.tcl    Moves one scan flop into the notch
# ==============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation 160000 200000
        break
    }
}
