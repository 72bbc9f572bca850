# ----------------------------------------------------------------------------
# check_placed.tcl  Checks and timing of the placed block
# ----------------------------------------------------------------------------
# Run once for each mode. The block fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply;
# the functional run also reports timing and writes the placed DEF.

define_corners slow fast
read_liberty -corner slow $::env(STD_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_STD_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
source $::env(LAYER_PARASITICS_FILE)

set mode    $::env(MODE)
set report  $::env(REPORT_DIR)/place_$mode.txt
set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set faults  {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Object queries that come back empty are counted, and every exception is
# traced for at least one path that it covers.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
    return $found
  }]
}

set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args]
    ::sdc_COMMAND {*}$args
  }]
}

read_sdc $::env(REPO_DIR)/constraints/$mode.sdc

foreach query $empty_queries {
  lappend faults "constraint matches nothing: $query"
}

estimate_parasitics -placement

foreach exception $exceptions {
  lassign $exception command words
  set search {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
      lappend search $word [lindex $words [incr index]]
    }
  }
  # A hold-only exception covers the same paths as the late search finds.
  if {[catch {find_timing_paths {*}$search -path_delay max -unconstrained -group_path_count 1} paths] || ![llength $paths]} {
    lappend faults "exception covers no path: $command $words"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# check_setup also lists endpoints that only a set_max_delay times, such as
# the first stages behind the reset ports; those that a bound covers count as
# constrained.
proc check_setup_lines {report args} {
  check_setup -verbose {*}$args > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

set bounded 0
foreach line [check_setup_lines $::env(REPORT_DIR)/place_${mode}_endpoints.txt -unconstrained_endpoints] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]]} {
    incr bounded
  } else {
    lappend faults "unconstrained endpoint $name"
  }
}
foreach line [check_setup_lines $::env(REPORT_DIR)/place_${mode}_clocks.txt -no_clock -multiple_clock -generated_clocks] {
  if {[string match Warning:* $line]} { lappend faults "check_setup: [string range $line 9 end]" }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name is turned to [$inst getOrient]"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {[catch {check_placement -verbose -report_file_name $::env(REPORT_DIR)/place_${mode}_legality.txt} message]} {
  lappend faults "placement is not legal: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 10} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$open_supplies > 10} { lappend faults "[expr {$open_supplies - 10}] more supply pins are open" }

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORT_DIR)/place_${mode}_grid_$net.txt} message]} {
    lappend faults "supply $net is not joined: $message"
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set channel [open $report w]
puts $channel "mode $mode, slow corner (ss_100C_1v60), placement parasitics, ideal clocks"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_group $name -path_delay max -group_path_count 1 -corner slow]
  if {[llength $ends]} {
    puts $channel [format "%-12s setup WNS %8.3f ns" $name [get_property [lindex $ends 0] slack]]
  }
}
set negative 0.0
foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000] {
  set negative [expr {$negative + [get_property $end slack]}]
}
puts $channel [format "%-12s setup TNS %8.3f ns" all $negative]
puts $channel "endpoints timed by a delay bound alone: $bounded"
close $channel
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_design_area >> $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set channel [open $report a]
foreach fault $faults { puts $channel "FAULT $fault" }
close $channel
foreach fault $faults { utl::warn FLW 931 $fault }
if {[llength $faults]} {
  utl::error FLW 932 "[llength $faults] faults in the placed block ($mode); see $report."
}
if {[info exists ::env(OUTPUT_DEF)]} {
  write_def $::env(OUTPUT_DEF)
}
