# ==============================================================================
# notch_strap.tcl    Runs one VDD strap on M5 through the notch
# ==============================================================================

set block [ord::get_db_block]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] 150000 100000 150120 250000 STRIPE
