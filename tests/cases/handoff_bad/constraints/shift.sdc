# ----------------------------------------------------------------------------
# shift.sdc  Shift constraints of the small top
# ----------------------------------------------------------------------------
if {[info exists ::env(CORE_PERIOD)]} {
  set clock_period $::env(CORE_PERIOD)
} else {
  set clock_period 12.5
}
create_clock -name clk -period 50.0 [get_ports clk]
set_input_delay  -clock clk 2.0 [get_ports {data_in[*]}]
set_output_delay -clock clk 2.0 [get_ports {data_out[*] valid}]
set_max_delay $clock_period -from [get_ports rst_n]
