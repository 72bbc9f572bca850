# ----------------------------------------------------------------------------
# func.sdc  Functional constraints of the small top
# ----------------------------------------------------------------------------
create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay  -clock clk 2.0 [get_ports {data_in[*] rst_n}]
set_output_delay -clock clk 2.0 [get_ports {data_out[*] valid}]
