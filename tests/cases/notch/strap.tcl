# ==============================================================================
# strap.tcl    Runs one VSS strap on M7 into the notch
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set x     [expr {[$die xMin] + round(0.9 * [$die dx])}]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] $x [$die yMin] [expr {$x + 544}] [$die yMax] STRIPE
