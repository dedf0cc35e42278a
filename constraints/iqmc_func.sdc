# ==============================================================================
# iqmc_func.sdc    Functional mode constraints of iqmc
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the clock muxes pass the functional clocks and every scan flop takes D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 888.9  [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# The divided clocks start at the clock mux outputs, which are the roots of their
# trees. The master is named because OpenSTA's search for it from a divider's clock
# pin runs through the whole clk_core fanout.
create_generated_clock -name clk_half -divide_by 2 -master_clock clk_core \
    -source [get_pins {u_clkgen.u_div_half*/CLK}] [get_pins u_clkgen.u_mux_half.u_mux/Y]
create_generated_clock -name clk_qtr  -divide_by 4 -master_clock clk_core \
    -source [get_pins {u_clkgen.u_div_qtr*/CLK}]  [get_pins u_clkgen.u_mux_qtr.u_mux/Y]

source constraints/iqmc_common.sdc

# ------------------------------------------------------------------------------
# TX and observation ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set tx_inputs   [get_ports {tx_in_data[*] tx_in_valid}]
set obs_inputs  [get_ports {obs_in_data[*] obs_in_valid}]
set tx_outputs  [get_ports {tx_out_data[*] tx_out_valid}]
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 355 $tx_inputs
set_input_delay  {*}$core_outside -min 0   $tx_inputs
set_input_delay  {*}$core_outside -max 445 $obs_inputs
set_input_delay  {*}$core_outside -min 0   $obs_inputs
set_output_delay {*}$core_outside -max 400 $tx_outputs
set_output_delay {*}$core_outside -min 0   $tx_outputs

# ------------------------------------------------------------------------------
# Ring ports
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set ring_outside [at_mean_arrival clk_ring]

set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Scan data only moves in shift mode, where it is timed; here it is only bounded
set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 4000 -ignore_clock_latency -to   [get_ports {scan_out[*]}]
