# ==============================================================================
# iqmc_shift.sdc    Scan shift mode constraints of iqmc
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every clock mux passes scan_clk, the dividers are held and every scan flop takes SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# The divided clocks are declared at the divider outputs, ahead of the clock muxes,
# so that scan_clk alone reaches the registers of every tree in this mode
create_generated_clock -name clk_half -divide_by 2 -master_clock clk_core \
    -source [get_pins {u_clkgen.u_div_half*/CLK}] [get_pins {u_clkgen.u_div_half*/QN}]
create_generated_clock -name clk_qtr  -divide_by 4 -master_clock clk_core \
    -source [get_pins {u_clkgen.u_div_qtr*/CLK}]  [get_pins {u_clkgen.u_div_qtr*/QN}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

source constraints/iqmc_common.sdc

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# Functional data only moves in func mode, where it is timed; here it is only bounded
set_max_delay 4000 -ignore_clock_latency -from [get_ports {tx_in_* obs_in_* ring_in_*}]
set_max_delay 4000 -ignore_clock_latency -to   [get_ports {tx_out_* ring_out_*}]
