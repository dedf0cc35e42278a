# ==============================================================================
# macro_orientation.tcl    Turns the first live correlation macro to R0
# ==============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match u_corr_live_0* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
