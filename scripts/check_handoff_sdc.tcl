# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl  Hand-off SDC read in plain OpenSTA
# ----------------------------------------------------------------------------
set faults {}
proc fault {text} { lappend ::faults "FAULT $::env(VIEW): $text" }

proc finish {} {
  foreach line $::faults { puts $line }
  if {[llength $::faults]} {
    puts "HANDOFF SDC CHECK FAILED: $::env(VIEW): [llength $::faults] faults"
    exit 1
  }
  puts "HANDOFF SDC CHECK PASS: $::env(VIEW)"
  exit 0
}

proc stop {text} {
  fault "cannot run: $text"
  finish
}

if {![info exists ::env(VIEW)]} { set ::env(VIEW) sdc }
foreach name {NETLIST TOP SPEF_FILE LIB_FILES SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach path [list $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE) {*}$::env(LIB_FILES)] {
  if {![file readable $path]} { stop "cannot read $path" }
}
# A hand-off SDC that still took its period from CORE_PERIOD would pass in
# an environment that sets it, so none may be set.
if {[info exists ::env(CORE_PERIOD)]} { stop "CORE_PERIOD is set in the environment" }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Every command runs under a capture, so that a warning of the tool, such as
# an object not found, is judged and not only shown.
proc captured {label command {judged 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { fault "$label: error: [lindex [split $message \n] 0]" }
  foreach line [split $text "\n"] {
    if {$judged && [regexp {^\s*(Warning|Error)} $line]} { fault "$label: $line" }
  }
  return $text
}

foreach lib $::env(LIB_FILES) { captured "read_liberty [file tail $lib]" [list read_liberty $lib] }
captured "read_verilog" [list read_verilog $::env(NETLIST)]
captured "link_design" [list link_design $::env(TOP)]
if {[llength $::faults]} finish
captured "read_spef" [list read_spef $::env(SPEF_FILE)]
set before [llength $::faults]
captured "read_sdc" [list read_sdc $::env(SDC_FILE)]
set read_faults [expr {[llength $::faults] - $before}]

# ----------------------------------------------------------------------------
# Clock periods
# ----------------------------------------------------------------------------
set clock_periods [expr {[info exists ::env(CLOCK_PERIODS)] ? $::env(CLOCK_PERIODS) : ""}]
if {[llength $clock_periods] % 2} { stop "CLOCK_PERIODS is not a list of clocks and periods" }
foreach {name period} $clock_periods {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    fault "no clock $name"
    continue
  }
  set found [get_property $clock period]
  puts "$::env(VIEW): clock $name period [format %.3f $found] ns"
  if {abs($found - $period) > 0.0005} {
    fault "clock $name period [format %.3f $found] ns, expected [format %.3f $period] ns"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained ports and endpoints
# ----------------------------------------------------------------------------
# OpenSTA lists an input without an input delay, and an endpoint without a
# clocked check, even where a set_max_delay bounds the paths through it, as
# for the asynchronous resets. Such an item passes only when a timed path
# really starts or ends there.
proc bounded {direction object} {
  set ends [find_timing_paths $direction $object -path_delay max -group_path_count 1]
  if {![llength $ends]} { return "" }
  return [format "%.3f" [get_property [lindex $ends 0] slack]]
}

set report [captured "check_setup" {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
  -no_clock -unconstrained_endpoints -loops -generated_clocks} 0]
set kind ""
set bounded_count 0
foreach line [split $report "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) \d+ input ports? missing set_input_delay} $line]} {
    set kind input
  } elseif {[regexp {^Warning: There (?:is|are) \d+ output ports? missing set_output_delay} $line]} {
    set kind output
  } elseif {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $line]} {
    set kind endpoint
  } elseif {[regexp {^Warning} $line]} {
    set kind other
    fault "check_setup: $line"
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
    switch $kind {
      input    { set direction -from; set object [get_ports -quiet $name]; set what "input port $name, no input delay" }
      output   { set direction -to;   set object [get_ports -quiet $name]; set what "output port $name, no output delay" }
      endpoint { set direction -to;   set object [get_pins -quiet $name];  set what "endpoint $name, no clocked check" }
      other    { continue }
    }
    set slack [expr {[llength $object] ? [bounded $direction $object] : ""}]
    if {$slack eq ""} {
      fault "unconstrained $what"
    } else {
      puts "$::env(VIEW): bounded $what, timed by an exception, worst slack $slack ns"
      incr bounded_count
    }
  } else {
    fault "check_setup: unparsed line '$line'"
  }
}

set ports [llength [get_ports *]]
set clocks [llength [all_clocks]]
puts "$::env(VIEW): $ports ports, $clocks clocks, $read_faults findings while reading the SDC,\
  $bounded_count items bounded by exceptions"
finish
