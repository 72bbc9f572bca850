# ----------------------------------------------------------------------------
# func.sdc  Bad hand-off SDC with a missing pin and free ports
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_output_delay -clock core_clk -max 2.0 [get_ports data_out]

# spare_in and spare_out are left without a delay or an exception.

# The reference pin names an instance that the netlist does not have.
set_input_delay -clock core_clk -reference_pin [get_pins {missing/CLK}] -max 2.0 [get_ports data_in]
