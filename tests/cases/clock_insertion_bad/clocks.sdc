# ----------------------------------------------------------------------------
# clocks.sdc  Clocks of the clock insertion bad case
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period 12.5 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
