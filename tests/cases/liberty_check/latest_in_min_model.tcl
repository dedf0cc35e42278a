# ==============================================================================
# latest_in_min_model.tcl    Latest clock-to-output in one min-model arc
# ==============================================================================

# At FF the latest arrival at tx_out_data[30] lies 8.7 ps after the earliest
# (r16). This adds that much to its rising table in the min model of every
# corner, as a min model that carried the latest arrival would read.
if {$bound ne "min"} return

set pin [string first {pin("tx_out_data[30]")} $model_text]
if {$pin < 0} {
    error "the min model has no pin tx_out_data\[30\]"
}
set table [string first {cell_rise(} $model_text $pin]
set first [expr {[string first {values("} $model_text $table] + 8}]
set last  [expr {[string first {")} $model_text $first] - 1}]
set values [lmap value [split [string range $model_text $first $last] ,] {
    format %.5f [expr {[string trim $value] + 8.7}]
}]
set model_text [string replace $model_text $first $last [join $values ,]]
