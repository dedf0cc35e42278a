# ==============================================================================
# wire.tcl    Routes one signal net across the notch on M5
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set net   [$block findNet {tx_out_data[0]}]
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
set x [expr {[$die xMin] + round(0.7 * [$die dx])}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
$encoder addPoint $x [expr {[$die yMin] + round(0.4 * [$die dy])}]
$encoder addPoint $x [expr {[$die yMin] + round(0.9 * [$die dy])}]
$encoder end
