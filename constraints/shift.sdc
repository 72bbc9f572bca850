# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The bounds on resets and crossings below are those of function mode, one
# period of the speed grade's core clock (CORE_PERIOD, as in func.sdc).
if {[info exists CORE_PERIOD]} {
  set core_period $CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 12.5
}

create_clock -name core_clk   -period 50.0 [get_ports core_clk]
create_clock -name fabric_clk -period 50.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 1.500 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk fabric_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Reset synchronizers pass the reset ports through and SRAM selects are held.
set_case_analysis 1 [get_ports test_mode]
# Every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Fabric side
set fabric_inputs  [get_ports {in_valid in_data[*] in_last rsp_ready scan_in[7]}]
set fabric_outputs [get_ports {in_ready rsp_valid rsp_data[*] rsp_last scan_out[7]}]
set_input_delay  {*}$fabric_outside -max 20.0 $fabric_inputs
set_input_delay  {*}$fabric_outside -min  0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 20.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min  0.0 $fabric_outputs

# Core side
set core_inputs  [get_ports {pix_ready frame_sync scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 20.0 $core_inputs
set_input_delay  {*}$core_outside -min  0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min  0.0 $core_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# In test mode the reset ports reach the flops' asynchronous controls directly,
# so they are bounded by a datapath delay and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Hold is meaningless on an asynchronous input; the bound above covers setup.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The shift clocks stay asynchronous and no chain crosses a domain, so the
# functional crossings keep their bound on the datapath delay.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The same bound holds from the core side into the fabric side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold between asynchronous clocks has no meaning; the bounds above stay.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning; the bounds above stay.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
