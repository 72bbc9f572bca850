# ---------------------------------------------------------------------------
# read_path_trace.tcl  Worst port 1 read path of each bank
# ---------------------------------------------------------------------------

set session $::env(TRACE_SESSION)
set out [file join $::env(TRACE_OUT) $session]
file mkdir $out

# Design
define_corners trace
foreach liberty $::env(TRACE_LIBERTY) {
  read_liberty -corner trace $liberty
}
foreach lef $::env(TRACE_LEF) {
  read_lef $lef
}
read_def $::env(TRACE_DEF)

# Constraints as after the clock tree
set ::clock_tree_built 1
foreach sdc $::env(TRACE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Parasitics
set spef $::env(TRACE_SPEF)
set stream [open $spef]
set header [read $stream 4096]
close $stream
# A flat layout keeps '/' in its names, so sign-off may write '|' as divider.
if {[regexp {\*DIVIDER\s+(\S)} $header -> divider] && [llength [info commands sta::set_path_divider]]} {
  sta::set_path_divider $divider
}
read_spef $spef

# The JSON report gives arrivals to 1 ps only, so the text report is kept too for its times.
proc report_path {name args} {
  report_checks -path_delay max {*}$args -format json > $name.json
  report_checks -path_delay max {*}$args -fields {capacitance slew input_pins} -digits 4 > $name.txt
}

# Worst path through each bank's read data, or through the one pin named
if {$session eq "extracted"} {
  foreach {entry pattern} $::env(TRACE_ENTRIES) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts "Error: no pin $pattern"
      exit 1
    }
    report_path [file join $out $entry] -through $pins
  }
  exit
}

# The same paths under the layer RC
set stream [open [file join $::env(TRACE_OUT) paths.tsv]]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] entry through to
  report_path [file join $out $entry] -through [get_pins $through] -to [get_pins $to]
}
close $stream
exit
