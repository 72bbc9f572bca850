# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The core clock's period is the speed grade's: the specification's 80 MHz
# (12.5 ns) unless CORE_PERIOD, a Tcl or environment variable, names
# another, such as the 90 MHz grade's 11.111 ns. Setup uncertainty is 3 % of
# that period, rounded up to the picosecond (0.375 ns, 0.334 ns).
if {[info exists CORE_PERIOD]} {
  set core_period $CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 12.5
}
set core_setup_uncertainty [expr {ceil(30.0 * $core_period - 1e-6) / 1000.0}]

create_clock -name core_clk   -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 0.600 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk fabric_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test bypasses of resets and SRAM selects are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Scan inputs carry nothing in this mode and are held like the other test pins.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
# Slew limit
# ----------------------------------------------------------------------------
# The SRAM view's 0.04 ns limit on its address and mask pins is met by no cell
# at the slow corner, so the flow reads a copy of the view without it. The
# timer takes no slew limit on a pin, so those pins are held to this limit of
# the whole design.
set_max_transition 0.75 [current_design]

# Read data is launched by the falling edge (the view's falling_edge arcs),
# so the capture flops get half a cycle and no exception is needed.

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Ingress
set_input_delay  {*}$fabric_outside -max 9.0 [get_ports {in_valid in_data[*] in_last}]
set_input_delay  {*}$fabric_outside -min 0.0 [get_ports {in_valid in_data[*] in_last}]
set_output_delay {*}$fabric_outside -max 9.0 [get_ports in_ready]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports in_ready]

# Response
set_input_delay  {*}$fabric_outside -max 9.0 [get_ports rsp_ready]
set_input_delay  {*}$fabric_outside -min 0.0 [get_ports rsp_ready]
set_output_delay {*}$fabric_outside -max 9.0 [get_ports {rsp_valid rsp_data[*] rsp_last}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {rsp_valid rsp_data[*] rsp_last}]

# Pixel port and frame sync
set_output_delay {*}$core_outside -max 5.0 [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_input_delay  {*}$core_outside -max 5.6 [get_ports {pix_ready frame_sync}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {pix_ready frame_sync}]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# Scan outputs are gated by test_mode, so they are constant in this mode and
# need no constraint.

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both reset ports are asynchronous inputs to two-flop synchronizers, which
# act on assertion and release (passed through in test mode), so they are
# bounded by a datapath delay and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Hold is meaningless on an asynchronous input; the bound above covers setup.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Gray pointers and status bits cross through
# two-flop synchronizers and FIFO words are read under the synchronized
# pointer, so each crossing needs only a bound on its datapath delay.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The same bound holds from the core side into the fabric side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold between asynchronous clocks has no meaning; the bounds above stay.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning; the bounds above stay.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
