# ==============================================================================
# all_slvt.tcl    Swaps every RVT cell for its SLVT twin
# ==============================================================================

# The spare cells are dont_touch, and OpenDB refuses to swap them (ODB-0368,
# seen on r17's final database), so they keep their threshold
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
}
