# ==============================================================================
# shifted_setup.tcl    Adds 10 ps to one setup arc of the max model
# ==============================================================================

if {$bound ne "max"} return

set pin [string first {pin("tx_in_data[5]")} $model_text]
if {$pin < 0} {
    error "the model has no pin tx_in_data\[5\]"
}
set setup [string first {timing_type : setup_rising;} $model_text $pin]
set first [expr {[string first {values("} $model_text $setup] + 8}]
set last  [expr {[string first {")} $model_text $first] - 1}]
set value [string range $model_text $first $last]
set model_text [string replace $model_text $first $last [format %.5f [expr {$value + 10.0}]]]
