# Written by flow/views_mode.tcl from the final layout of iqmc, shift mode
###############################################################################
# Created by write_sdc
###############################################################################
current_design iqmc
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name scan_clk -period 10000.0000 [get_ports {scan_clk}]
set_clock_uncertainty -setup 300.0000 scan_clk
set_clock_uncertainty -hold 8.0000 scan_clk
set_propagated_clock [get_clocks {scan_clk}]
create_clock -name clk_core -period 888.9000 [get_ports {clk_core}]
set_clock_uncertainty -setup 27.0000 clk_core
set_clock_uncertainty -hold 8.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_ring -period 10000.0000 [get_ports {clk_ring}]
set_clock_uncertainty -setup 300.0000 clk_ring
set_clock_uncertainty -hold 8.0000 clk_ring
set_propagated_clock [get_clocks {clk_ring}]
create_generated_clock -name clk_half -source [get_pins {u_clkgen.u_div_half$_SDFF_PP0_/CLK}] -master_clock [get_clocks {clk_core}] -divide_by 2 [get_pins {u_clkgen.u_div_half$_SDFF_PP0_/QN}]
set_clock_uncertainty -setup 53.0000 clk_half
set_clock_uncertainty -hold 8.0000 clk_half
set_propagated_clock [get_clocks {clk_half}]
create_generated_clock -name clk_qtr -source [get_pins {u_clkgen.u_div_qtr$_SDFFE_PP0N_/CLK}] -master_clock [get_clocks {clk_core}] -divide_by 4 [get_pins {u_clkgen.u_div_qtr$_SDFFE_PP0N_/QN}]
set_clock_uncertainty -setup 107.0000 clk_qtr
set_clock_uncertainty -hold 8.0000 clk_qtr
set_propagated_clock [get_clocks {clk_qtr}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 4000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_filter.u_tree_quadrature.held[0][182]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_multicycle_path -hold -end\
    -from [list [get_pins {u_merge.shadow_dc[0]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[10]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[11]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[12]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[13]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[14]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[15]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[16]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[17]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[18]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[19]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[1]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[20]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[21]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[22]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[23]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[24]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[25]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[26]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[27]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[28]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[29]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[2]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[30]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[31]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[3]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[4]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[5]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[6]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[7]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[8]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[9]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[0]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[10]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[11]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[12]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[13]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[14]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[15]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[16]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[17]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[18]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[19]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[1]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[20]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[21]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[22]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[23]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[24]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[25]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[26]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[27]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[28]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[29]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[2]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[30]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[31]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[32]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[33]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[34]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[35]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[36]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[37]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[38]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[39]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[3]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[40]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[41]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[42]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[43]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[44]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[45]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[46]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[47]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[48]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[49]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[4]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[50]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[51]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[52]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[53]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[54]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[55]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[56]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[57]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[58]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[59]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[5]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[60]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[61]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[62]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[63]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[64]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[65]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[66]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[67]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[68]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[69]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[6]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[70]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[71]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[72]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[73]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[74]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[75]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[76]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[77]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[78]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[79]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[7]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[80]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[81]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[82]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[83]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[84]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[85]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[86]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[87]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[88]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[89]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[8]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[90]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[91]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[92]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[93]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[94]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[95]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[9]$_SDFFE_PP0P_/CLK}]]\
    -to [list [get_pins {u_tap_ctrl.active_dc[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[10]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[11]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[12]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[13]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[14]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[15]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[16]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[17]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[18]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[19]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[20]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[21]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[22]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[23]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[24]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[25]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[26]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[27]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[28]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[29]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[30]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[31]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[6]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[7]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[8]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[9]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[10]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[11]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[12]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[13]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[14]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[15]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[16]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[17]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[18]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[19]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[20]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[21]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[22]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[23]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[24]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[25]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[26]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[27]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[28]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[29]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[30]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[31]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[32]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[33]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[34]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[35]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[36]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[37]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[38]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[39]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[40]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[41]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[42]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[43]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[44]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[45]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[46]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[47]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[48]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[49]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[50]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[51]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[52]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[53]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[54]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[55]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[56]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[57]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[58]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[59]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[60]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[61]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[62]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[63]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[64]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[65]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[66]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[67]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[68]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[69]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[6]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[70]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[71]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[72]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[73]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[74]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[75]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[76]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[77]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[78]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[79]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[7]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[80]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[81]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[82]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[83]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[84]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[85]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[86]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[87]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[88]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[89]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[8]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[90]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[91]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[92]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[93]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[94]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[95]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[9]$_SDFFE_PP0P_/D}]] 3
set_multicycle_path -hold\
    -from [list [get_pins {u_gearbox.pack_addr[0]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_addr[1]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_addr[2]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_addr[3]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_addr[4]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_addr[5]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_addr[6]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_addr[7]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_addr[8]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[0]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[100]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[101]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[102]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[103]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[104]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[105]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[106]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[107]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[108]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[109]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[10]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[110]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[111]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[112]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[113]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[114]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[115]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[116]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[117]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[118]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[119]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[11]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[120]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[121]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[122]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[123]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[124]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[125]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[126]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[127]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[12]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[13]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[14]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[15]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[16]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[17]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[18]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[19]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[1]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[20]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[21]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[22]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[23]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[24]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[25]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[26]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[27]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[28]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[29]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[2]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[30]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[31]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[32]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[33]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[34]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[35]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[36]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[37]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[38]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[39]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[3]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[40]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[41]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[42]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[43]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[44]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[45]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[46]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[47]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[48]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[49]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[4]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[50]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[51]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[52]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[53]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[54]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[55]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[56]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[57]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[58]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[59]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[5]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[60]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[61]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[62]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[63]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[64]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[65]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[66]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[67]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[68]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[69]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[6]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[70]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[71]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[72]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[73]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[74]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[75]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[76]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[77]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[78]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[79]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[7]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[80]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[81]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[82]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[83]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[84]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[85]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[86]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[87]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[88]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[89]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[8]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[90]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[91]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[92]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[93]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[94]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[95]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[96]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[97]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[98]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[99]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_data[9]$_DFFE_PP_/CLK}]\
           [get_pins {u_gearbox.pack_last$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_gearbox.pack_valid$_SDFFE_PP0P_/CLK}]]\
    -to [get_clocks {clk_half}] 1
set_multicycle_path -setup\
    -from [list [get_pins {u_merge.shadow_dc[0]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[10]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[11]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[12]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[13]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[14]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[15]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[16]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[17]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[18]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[19]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[1]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[20]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[21]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[22]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[23]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[24]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[25]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[26]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[27]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[28]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[29]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[2]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[30]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[31]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[3]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[4]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[5]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[6]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[7]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[8]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_dc[9]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[0]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[10]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[11]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[12]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[13]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[14]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[15]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[16]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[17]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[18]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[19]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[1]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[20]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[21]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[22]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[23]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[24]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[25]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[26]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[27]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[28]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[29]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[2]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[30]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[31]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[32]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[33]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[34]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[35]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[36]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[37]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[38]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[39]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[3]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[40]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[41]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[42]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[43]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[44]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[45]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[46]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[47]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[48]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[49]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[4]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[50]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[51]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[52]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[53]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[54]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[55]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[56]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[57]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[58]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[59]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[5]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[60]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[61]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[62]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[63]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[64]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[65]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[66]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[67]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[68]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[69]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[6]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[70]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[71]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[72]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[73]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[74]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[75]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[76]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[77]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[78]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[79]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[7]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[80]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[81]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[82]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[83]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[84]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[85]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[86]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[87]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[88]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[89]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[8]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[90]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[91]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[92]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[93]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[94]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[95]$_SDFFE_PP0P_/CLK}]\
           [get_pins {u_merge.shadow_taps[9]$_SDFFE_PP0P_/CLK}]]\
    -to [list [get_pins {u_tap_ctrl.active_dc[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[10]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[11]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[12]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[13]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[14]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[15]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[16]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[17]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[18]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[19]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[20]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[21]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[22]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[23]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[24]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[25]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[26]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[27]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[28]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[29]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[30]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[31]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[6]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[7]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[8]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_dc[9]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[10]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[11]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[12]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[13]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[14]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[15]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[16]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[17]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[18]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[19]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[20]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[21]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[22]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[23]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[24]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[25]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[26]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[27]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[28]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[29]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[30]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[31]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[32]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[33]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[34]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[35]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[36]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[37]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[38]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[39]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[40]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[41]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[42]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[43]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[44]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[45]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[46]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[47]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[48]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[49]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[50]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[51]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[52]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[53]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[54]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[55]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[56]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[57]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[58]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[59]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[60]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[61]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[62]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[63]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[64]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[65]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[66]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[67]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[68]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[69]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[6]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[70]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[71]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[72]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[73]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[74]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[75]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[76]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[77]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[78]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[79]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[7]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[80]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[81]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[82]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[83]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[84]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[85]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[86]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[87]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[88]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[89]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[8]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[90]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[91]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[92]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[93]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[94]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[95]$_SDFFE_PP0P_/D}]\
           [get_pins {u_tap_ctrl.active_taps[9]$_SDFFE_PP0P_/D}]] 4
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_ring}]\
    -to [get_clocks {clk_qtr}] 3556.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_qtr}]\
    -to [get_clocks {clk_ring}] 3556.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_core_n}] 889.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_ring_n}] 3556.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {obs_in_data[0]}]\
           [get_ports {obs_in_data[10]}]\
           [get_ports {obs_in_data[11]}]\
           [get_ports {obs_in_data[12]}]\
           [get_ports {obs_in_data[13]}]\
           [get_ports {obs_in_data[14]}]\
           [get_ports {obs_in_data[15]}]\
           [get_ports {obs_in_data[16]}]\
           [get_ports {obs_in_data[17]}]\
           [get_ports {obs_in_data[18]}]\
           [get_ports {obs_in_data[19]}]\
           [get_ports {obs_in_data[1]}]\
           [get_ports {obs_in_data[20]}]\
           [get_ports {obs_in_data[21]}]\
           [get_ports {obs_in_data[22]}]\
           [get_ports {obs_in_data[23]}]\
           [get_ports {obs_in_data[24]}]\
           [get_ports {obs_in_data[25]}]\
           [get_ports {obs_in_data[26]}]\
           [get_ports {obs_in_data[27]}]\
           [get_ports {obs_in_data[28]}]\
           [get_ports {obs_in_data[29]}]\
           [get_ports {obs_in_data[2]}]\
           [get_ports {obs_in_data[30]}]\
           [get_ports {obs_in_data[31]}]\
           [get_ports {obs_in_data[3]}]\
           [get_ports {obs_in_data[4]}]\
           [get_ports {obs_in_data[5]}]\
           [get_ports {obs_in_data[6]}]\
           [get_ports {obs_in_data[7]}]\
           [get_ports {obs_in_data[8]}]\
           [get_ports {obs_in_data[9]}]\
           [get_ports {obs_in_valid}]\
           [get_ports {ring_in_data[0]}]\
           [get_ports {ring_in_data[1]}]\
           [get_ports {ring_in_data[2]}]\
           [get_ports {ring_in_data[3]}]\
           [get_ports {ring_in_data[4]}]\
           [get_ports {ring_in_data[5]}]\
           [get_ports {ring_in_data[6]}]\
           [get_ports {ring_in_data[7]}]\
           [get_ports {ring_in_valid}]\
           [get_ports {tx_in_data[0]}]\
           [get_ports {tx_in_data[10]}]\
           [get_ports {tx_in_data[11]}]\
           [get_ports {tx_in_data[12]}]\
           [get_ports {tx_in_data[13]}]\
           [get_ports {tx_in_data[14]}]\
           [get_ports {tx_in_data[15]}]\
           [get_ports {tx_in_data[16]}]\
           [get_ports {tx_in_data[17]}]\
           [get_ports {tx_in_data[18]}]\
           [get_ports {tx_in_data[19]}]\
           [get_ports {tx_in_data[1]}]\
           [get_ports {tx_in_data[20]}]\
           [get_ports {tx_in_data[21]}]\
           [get_ports {tx_in_data[22]}]\
           [get_ports {tx_in_data[23]}]\
           [get_ports {tx_in_data[24]}]\
           [get_ports {tx_in_data[25]}]\
           [get_ports {tx_in_data[26]}]\
           [get_ports {tx_in_data[27]}]\
           [get_ports {tx_in_data[28]}]\
           [get_ports {tx_in_data[29]}]\
           [get_ports {tx_in_data[2]}]\
           [get_ports {tx_in_data[30]}]\
           [get_ports {tx_in_data[31]}]\
           [get_ports {tx_in_data[3]}]\
           [get_ports {tx_in_data[4]}]\
           [get_ports {tx_in_data[5]}]\
           [get_ports {tx_in_data[6]}]\
           [get_ports {tx_in_data[7]}]\
           [get_ports {tx_in_data[8]}]\
           [get_ports {tx_in_data[9]}]\
           [get_ports {tx_in_valid}]] 4000.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {ring_out_data[0]}]\
           [get_ports {ring_out_data[1]}]\
           [get_ports {ring_out_data[2]}]\
           [get_ports {ring_out_data[3]}]\
           [get_ports {ring_out_data[4]}]\
           [get_ports {ring_out_data[5]}]\
           [get_ports {ring_out_data[6]}]\
           [get_ports {ring_out_data[7]}]\
           [get_ports {ring_out_valid}]\
           [get_ports {tx_out_data[0]}]\
           [get_ports {tx_out_data[10]}]\
           [get_ports {tx_out_data[11]}]\
           [get_ports {tx_out_data[12]}]\
           [get_ports {tx_out_data[13]}]\
           [get_ports {tx_out_data[14]}]\
           [get_ports {tx_out_data[15]}]\
           [get_ports {tx_out_data[16]}]\
           [get_ports {tx_out_data[17]}]\
           [get_ports {tx_out_data[18]}]\
           [get_ports {tx_out_data[19]}]\
           [get_ports {tx_out_data[1]}]\
           [get_ports {tx_out_data[20]}]\
           [get_ports {tx_out_data[21]}]\
           [get_ports {tx_out_data[22]}]\
           [get_ports {tx_out_data[23]}]\
           [get_ports {tx_out_data[24]}]\
           [get_ports {tx_out_data[25]}]\
           [get_ports {tx_out_data[26]}]\
           [get_ports {tx_out_data[27]}]\
           [get_ports {tx_out_data[28]}]\
           [get_ports {tx_out_data[29]}]\
           [get_ports {tx_out_data[2]}]\
           [get_ports {tx_out_data[30]}]\
           [get_ports {tx_out_data[31]}]\
           [get_ports {tx_out_data[3]}]\
           [get_ports {tx_out_data[4]}]\
           [get_ports {tx_out_data[5]}]\
           [get_ports {tx_out_data[6]}]\
           [get_ports {tx_out_data[7]}]\
           [get_ports {tx_out_data[8]}]\
           [get_ports {tx_out_data[9]}]\
           [get_ports {tx_out_valid}]] 4000.0000
set_false_path -hold\
    -from [get_clocks {clk_ring}]\
    -to [get_clocks {clk_qtr}]
set_false_path -hold\
    -from [get_clocks {clk_qtr}]\
    -to [get_clocks {clk_ring}]
set_false_path -hold\
    -from [list [get_ports {rst_core_n}]\
           [get_ports {rst_ring_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {ring_out_valid}]
set_load -pin_load 5.0000 [get_ports {tx_out_valid}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[7]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[6]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[5]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[4]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[3]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[2]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[1]}]
set_load -pin_load 5.0000 [get_ports {ring_out_data[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[15]}]
set_load -pin_load 5.0000 [get_ports {scan_out[14]}]
set_load -pin_load 5.0000 [get_ports {scan_out[13]}]
set_load -pin_load 5.0000 [get_ports {scan_out[12]}]
set_load -pin_load 5.0000 [get_ports {scan_out[11]}]
set_load -pin_load 5.0000 [get_ports {scan_out[10]}]
set_load -pin_load 5.0000 [get_ports {scan_out[9]}]
set_load -pin_load 5.0000 [get_ports {scan_out[8]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[31]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[30]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[29]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[28]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[27]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[26]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[25]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[24]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[23]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[22]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[21]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[20]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[19]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[18]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[17]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[16]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[15]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[14]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[13]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[12]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[11]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[10]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[9]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[8]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[7]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[6]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[5]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[4]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[3]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[2]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[1]}]
set_load -pin_load 5.0000 [get_ports {tx_out_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_core}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_core_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_ring_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {obs_in_data[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tx_in_data[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
###############################################################################
# Design Rules
###############################################################################
