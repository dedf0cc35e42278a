# ==============================================================================
# utilization.tcl    Fills the L past its utilization band
# ==============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
for {set index 0} {$index < 30000} {incr index} {
    odb::dbInst_create $block $master "extra_buffer_$index"
}
