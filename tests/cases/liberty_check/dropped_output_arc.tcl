# ==============================================================================
# dropped_output_arc.tcl    Turns one max-model clock-to-output arc into a plain delay
# ==============================================================================

if {$bound ne "max"} return

set pin [string first {pin("ring_out_valid")} $model_text]
if {$pin < 0} {
    error "the model has no pin ring_out_valid"
}
set first [string first {timing_type : rising_edge;} $model_text $pin]
set last  [expr {$first + [string length {timing_type : rising_edge;}] - 1}]
set model_text [string replace $model_text $first $last {timing_type : combinational;}]
