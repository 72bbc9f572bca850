# ----------------------------------------------------------------------------
# port_timing.tcl  Port figures of the block or of its model
# ----------------------------------------------------------------------------
proc stop {text} {
  puts "PORT TIMING FAILED: $text"
  exit 1
}

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(SPEF_FILE) ne ""} { read_spef $::env(SPEF_FILE) }
read_sdc $::env(SDC_FILE)

# The figures are the model's own, so no derate and no uncertainty enters
# them on either side.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
# A model session has no port budgets, so each port gets a zero delay. Both
# figures count from the port pin, after its driving cell.
#   setup: time the port needs ahead of the clock edge at the clock port
#   output: clock edge at the clock port to the data at the output
set model [expr {$::env(SIDE) eq "model"}]
foreach {port kind clock_name} $::env(PORTS) {
  set object [get_ports -quiet $port]
  set clock [get_clocks -quiet $clock_name]
  if {![llength $object] || ![llength $clock]} { stop "no port $port or clock $clock_name" }
  if {$model && $kind eq "setup"} { set_input_delay 0 -clock $clock $object }
  if {$model && $kind eq "output"} { set_output_delay 0 -clock $clock $object }
}

foreach {port kind clock_name} $::env(PORTS) {
  set direction [expr {$kind eq "setup" ? "-from" : "-to"}]
  set ends [find_timing_paths $direction [get_ports $port] -path_delay max -group_path_count 1]
  if {![llength $ends]} { stop "no timed path $direction $port" }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set capture [get_property $end endpoint_clock]
  if {$kind eq "setup"} {
    if {[get_name $capture] ne $clock_name} {
      stop "$port is captured by [get_name $capture], not $clock_name"
    }
    set figure [expr {[get_property $capture period] - [get_property $end slack] - $launch}]
  } else {
    set figure $arrival
  }
  puts [format "figure\t%s\t%s\t%s\t%.4f\t%s" $port $kind $clock_name $figure [get_full_name [get_property $end endpoint]]]
}
puts "PORT TIMING DONE"
