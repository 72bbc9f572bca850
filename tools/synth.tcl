# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis script
# ----------------------------------------------------------------------------
# Settings come from tools.mk through the environment.

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)

# The standard cells come first, since the first file sets the units.
foreach liberty $::env(SYNTH_LIBS) {
  read_liberty $liberty
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# Enable flops would become sedfxtp at the scan swap, which costs each path
# twice what a plain scan flop behind a multiplexer does.
set_dont_use {sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# SYNTH_PARAMETERS may set top-level parameters (NAME=VALUE ...), as for the
# measurement of one box unit; the build itself sets none.
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)

# Registers keep their names and their stored polarity, and none is merged or
# dropped as constant, so that the RTL check pairs them and the scan chains
# hold every register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
report_design_area > $::env(SYNTH_REPORTS)/synth_area.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
