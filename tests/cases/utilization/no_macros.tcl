# ==============================================================================
# no_macros.tcl    Removes every SRAM from the L
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
