# ----------------------------------------------------------------------------
# func.sdc  Bad hand-off SDC with a missing pin and free ports
# ----------------------------------------------------------------------------
# The period still follows CORE_PERIOD and, read without it, falls back to
# 10 ns instead of the 90 MHz grade's 11.111 ns.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 10.0
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_propagated_clock [all_clocks]
set_output_delay -clock core_clk -max 2.0 [get_ports data_out]

# spare_in and spare_out are left without a delay or an exception.

# The reference pin names an instance that the netlist does not have.
set_input_delay -clock core_clk -reference_pin [get_pins {missing/CLK}] -max 2.0 [get_ports data_in]
