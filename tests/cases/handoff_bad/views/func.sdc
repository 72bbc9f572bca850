# ----------------------------------------------------------------------------
# func.sdc  Functional constraints of the small top
# ----------------------------------------------------------------------------
set clock_period 12.5
create_clock -name clk -period $clock_period [get_ports clk]
set_input_delay  -clock clk 2.0 [get_ports {data_bus[*] rst_n}]
set_output_delay -clock clk 2.0 [get_ports {data_out[*] valid}]
