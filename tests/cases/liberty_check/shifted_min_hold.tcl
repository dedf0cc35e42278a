# ==============================================================================
# shifted_min_hold.tcl    Takes 10 ps off one hold arc of the min model
# ==============================================================================

if {$bound ne "min"} return

set pin [string first {pin("obs_in_data[3]")} $model_text]
if {$pin < 0} {
    error "the min model has no pin obs_in_data\[3\]"
}
set hold  [string first {timing_type : hold_rising;} $model_text $pin]
set first [expr {[string first {values("} $model_text $hold] + 8}]
set last  [expr {[string first {")} $model_text $first] - 1}]
set value [string range $model_text $first $last]
set model_text [string replace $model_text $first $last [format %.5f [expr {$value - 10.0}]]]
