# ==============================================================================
# no_half_clock.tcl    Drops the clk_half generated clock
# ==============================================================================

delete_generated_clock [get_clocks clk_half]
