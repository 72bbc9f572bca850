# ---------------------------------------------------------------------------
# rc_correlation.tcl  Worst paths under each set of parasitics
# ---------------------------------------------------------------------------

set session $::env(RC_SESSION)
set corner $::env(RC_CORNER)
set out $::env(RC_OUT)
set delay $::env(RC_DELAY)

# Design
define_corners $corner
foreach liberty $::env(RC_LIBERTY) {
  read_liberty -corner $corner $liberty
}
if {[string match *.def $::env(RC_DESIGN)]} {
  foreach lef $::env(RC_LEF) {
    read_lef $lef
  }
  read_def $::env(RC_DESIGN)
} else {
  read_db $::env(RC_DESIGN)
}

# Layer RC on the routed wires
if {$session eq "layer_rc"} {
  foreach {layer ohms} $::env(RC_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $out layer_rc.rules]
  write_spef [file join $out layer_rc.spef]
}

# Constraints as after the clock tree
set ::clock_tree_built 1
foreach sdc $::env(RC_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Parasitics
switch $session {
  extracted {
    set spef $::env(RC_SPEF)
    set stream [open $spef]
    set header [read $stream 4096]
    close $stream
    # A flat layout keeps '/' in its names, so sign-off may write '|' as divider.
    if {[regexp {\*DIVIDER\s+(\S)} $header -> divider] && [llength [info commands sta::set_path_divider]]} {
      sta::set_path_divider $divider
    }
    read_spef $spef
  }
  layer_rc {
    read_spef [file join $out layer_rc.spef]
  }
  global_route {
    source [file join $::env(RC_SETUP) layer_rc.tcl]
    estimate_parasitics -global_routing -spef_file [file join $out global_route.spef]
  }
}

# Worst paths
if {$session eq "extracted"} {
  report_checks -path_delay $delay -group_path_count $::env(RC_COUNT) -format json > [file join $out extracted_paths.json]
  exit
}

# The same paths
file mkdir [file join $out $session]
set stream [open [file join $out paths.tsv]]
set index 0
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] from_kind from_name to_kind to_name
  if {$from_kind eq "port"} {
    set from [get_ports $from_name]
  } else {
    set from [get_pins $from_name]
  }
  if {$to_kind eq "port"} {
    set to [get_ports $to_name]
  } else {
    set to [get_pins $to_name]
  }
  report_checks -path_delay $delay -from $from -to $to -format json > [file join $out $session $index.json]
  incr index
}
close $stream
exit
