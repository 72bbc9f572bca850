# ----------------------------------------------------------------------------
# func.sdc  Constraints of the two-flop block for the bad model case
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]
set_input_delay  -clock core_clk -max 2.0 [get_ports {data_in spare_in}]
set_output_delay -clock core_clk -max 2.0 [get_ports {data_out spare_out}]
