# ----------------------------------------------------------------------------
# func90.sdc  Hand-off constraints at the 80 MHz period
# ----------------------------------------------------------------------------
# Generated from constraints/func.sdc with the period of the other grade.
set clock_period 12.5
create_clock -name clk -period $clock_period [get_ports clk]
set_input_delay  -clock clk 2.0 [get_ports {data_in[*] rst_n}]
set_output_delay -clock clk 2.0 [get_ports {data_out[*] valid}]
