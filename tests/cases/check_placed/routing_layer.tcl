# ==============================================================================
# routing_layer.tcl    Puts one pin on M8, above the signal layers
# ==============================================================================

place_pin -pin_name tx_in_valid -layer M8 -location {0.4 4.0} -pin_size {0.8 0.8}
