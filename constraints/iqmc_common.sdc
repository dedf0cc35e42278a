# ==============================================================================
# iqmc_common.sdc    Clock margins, environment and crossings of iqmc
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 27  [get_clocks clk_core]
set_clock_uncertainty -setup 53  [get_clocks clk_half]
set_clock_uncertainty -setup 107 [get_clocks clk_qtr]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_half clk_qtr clk_ring}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring scan_clk}]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_core_n is asynchronous and reaches only the synchronizers; its release must
# arrive at all of them within one clk_core period
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_ring_n is asynchronous and reaches the ring and qtr synchronizers; its
# release must arrive within one clk_qtr period
set_max_delay 3556 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# ------------------------------------------------------------------------------
# Core to half: gearbox words
# ------------------------------------------------------------------------------

# The pack register loads only on the clk_core edge after a clk_half edge, so the
# word is stable for one more clk_core cycle after each capture edge. Setup stays
# at one clk_core period and hold is relaxed by one clk_core cycle. The
# assertion pack_phase in iqmc_gearbox checks the load phase.
set_multicycle_path -hold 1 -start \
    -from [get_pins {u_gearbox.pack_*/CLK}] -to [get_clocks clk_half]

# ------------------------------------------------------------------------------
# Qtr to core: shadow taps
# ------------------------------------------------------------------------------

# The shadow taps and DC term are stable for four clk_core cycles before and
# during the one-cycle load enable, which is the only way they reach the taps.
# The assertions in iqmc_tap_ctrl check the stable shadow and the single enable.
set shadow_registers [get_pins {u_merge.shadow_taps*/CLK u_merge.shadow_dc*/CLK}]
set active_registers [get_pins {u_tap_ctrl.active_taps*/D u_tap_ctrl.active_dc*/D}]
set_multicycle_path -setup 4 -end -from $shadow_registers -to $active_registers
set_multicycle_path -hold 3 -end -from $shadow_registers -to $active_registers

# ------------------------------------------------------------------------------
# Ring and qtr
# ------------------------------------------------------------------------------

# clk_ring is asynchronous to clk_qtr. Address and data are held until the toggle
# has crossed its two-flop synchronizer, so each way is bounded by one clk_qtr
# period and has no hold check.
set_max_delay 3556 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_qtr]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_qtr]
set_max_delay 3556 -ignore_clock_latency -from [get_clocks clk_qtr] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_qtr] -to [get_clocks clk_ring]
