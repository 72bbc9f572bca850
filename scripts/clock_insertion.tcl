# ----------------------------------------------------------------------------
# clock_insertion.tcl  Clock insertion delay and skew at one corner
# ----------------------------------------------------------------------------
# Run as: openroad -exit scripts/clock_insertion.tcl, with LAYOUT_DEF,
# LEF_FILES, LIB_FILES, SDC_FILE and PARASITICS in the environment, and
# CORNER (slow or fast, default slow) naming the corner of LIB_FILES, and
# INSERTION_LIMIT and SKEW_LIMIT to judge against budgets tighter than the
# limits. Prints
# the figures of each clock and every fault, and exits with 1 on a fault or
# on anything that keeps the check from running.

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set insertion_limit   3.50
set skew_limit        0.60
set port_spread_limit 0.30
set clock_names       {core_clk fabric_clk}
set port_patterns     {in_* rsp_* pix_* frame_sync}
set corner_names      {slow ss_100C_1v60 fast ff_n40C_1v95}

foreach {name variable} {INSERTION_LIMIT insertion_limit SKEW_LIMIT skew_limit} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { set $variable $::env($name) }
}

set faults {}
proc fault {text} { lappend ::faults $text }

proc stop {text} {
  puts "CLOCK INSERTION CHECK FAILED: cannot run: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { stop "cannot read $path" }
  return $path
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
# The tree is measured without the SDC's derates, which scale early and late
# arrivals apart and would count on-chip variation as skew.
proc load_design {corner} {
  foreach lef [setting LEF_FILES] { read_lef [readable $lef] }
  define_corners $corner
  foreach liberty [setting LIB_FILES] { read_liberty -corner $corner [readable $liberty] }
  read_def [readable [setting LAYOUT_DEF]]

  # Port budgets are not needed here, so the SDC takes the clocks as ideal.
  set ::clock_tree_built 0
  read_sdc [readable [setting SDC_FILE]]
  unset_timing_derate
  set_propagated_clock [all_clocks]

  set parasitics [setting PARASITICS]
  if {[string match placement:* $parasitics]} {
    source [readable [string range $parasitics 10 end]]
    estimate_parasitics -placement
    return "placement estimate"
  } elseif {[string match extract:* $parasitics]} {
    extract_parasitics -ext_model_file [readable [string range $parasitics 8 end]]
    return "extracted with [file tail [string range $parasitics 8 end]]"
  } elseif {[string match spef:* $parasitics]} {
    read_spef [readable [string range $parasitics 5 end]]
    return "SPEF [file tail [string range $parasitics 5 end]]"
  }
  stop "PARASITICS must be placement:RC_FILE, extract:RULES_FILE or spef:FILE"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every flop and every macro clock pin, at the edge that clocks it. Clock
# gates are latches, not sinks of the tree.
proc active_arrival {pin} {
  set edge [expr {[get_name $pin] eq "CLK_N" ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
  return $arrival
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { return "" }
  get_name [lindex $clocks 0]
}

# {clock {{pin arrival macro cell} ...}}
proc tree_sinks {clock_names} {
  set sinks {}
  foreach name $clock_names { dict set sinks $name {} }
  set unclocked {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set clock [clock_of $pin]
    set arrival [active_arrival $pin]
    if {$clock eq "" || $arrival eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {![dict exists $sinks $clock]} continue
    set cell [get_cells -of_objects $pin]
    set macro [expr {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"}]
    dict lappend sinks $clock [list [get_full_name $pin] $arrival $macro [get_full_name $cell]]
  }
  if {[llength $unclocked]} {
    fault "[llength $unclocked] register clock pins have no single clock or no arrival, first [lindex $unclocked 0]"
  }
  return $sinks
}

# Registers on which a path from or to one of the ports starts or ends
proc port_registers {patterns} {
  set registers {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set side endpoint
      } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set side startpoint
      }
      foreach path $paths {
        set pin [get_property $path $side]
        if {[get_property $pin is_port]} continue
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  return $registers
}

# The latest sink's path back to the clock port, a line a stage: the wire
# into each cell's input and the cell's own delay, at the rising edge
proc print_path {pin} {
  set current [get_pins $pin]
  set stages {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -of_objects $current]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set port [get_ports -quiet -of_objects $net]
    set arrival [get_property $current arrival_max_rise]
    if {[llength $port]} {
      lappend stages [list [get_full_name $port] port $arrival 0.0]
      break
    }
    if {[llength $driver] != 1} { error "no single driver of [get_full_name $net] on the path to $pin" }
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach name {A CLK} {
      set candidate [get_pins -quiet [get_full_name $cell]/$name]
      if {[llength $candidate]} { set input $candidate; break }
    }
    if {$input eq ""} { error "[get_full_name $cell] on the path to $pin has no clock input" }
    set output_arrival [get_property $driver arrival_max_rise]
    lappend stages [list [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] name] \
      [expr {$arrival - $output_arrival}] [expr {$output_arrival - [get_property $input arrival_max_rise]}]]
    set current $input
  }
  set wire_total 0.0
  set cell_total 0.0
  set index 0
  foreach stage [lreverse $stages] {
    lassign $stage name cell_name wire delay
    puts [format "stage %2d  %-34s %-28s wire %6.3f  cell %6.3f ns" $index $name $cell_name $wire $delay]
    set wire_total [expr {$wire_total + $wire}]
    set cell_total [expr {$cell_total + $delay}]
    incr index
  }
  puts [format "stage sum %-63s wire %6.3f  cell %6.3f ns" "to $pin" $wire_total $cell_total]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc judge_clock {name members registers} {
  global insertion_limit skew_limit port_spread_limit
  if {![llength $members]} {
    fault "clock $name reaches no flop or macro clock pin"
    return
  }
  set ordered [lsort -real -index 1 $members]
  lassign [lindex $ordered 0] first_pin first_time
  lassign [lindex $ordered end] last_pin last_time
  set flops [lsearch -all -inline -index 2 $members 0]
  set macros [expr {[llength $members] - [llength $flops]}]
  set flop_times [lmap member $flops { lindex $member 1 }]
  set mean [expr {[llength $flops] ? [tcl::mathop::+ {*}$flop_times] / [llength $flops] : $first_time}]
  set skew [expr {$last_time - $first_time}]

  puts [format "clock %-10s sinks %6d (flops %d, macro pins %d)" $name [llength $members] [llength $flops] $macros]
  puts [format "insertion  %-10s min %6.3f  mean %6.3f  max %6.3f ns  (limit %.2f)  latest %s" \
    $name $first_time $mean $last_time $insertion_limit $last_pin]
  puts [format "skew       %-10s %6.3f ns  (limit %.2f)  earliest %s" $name $skew $skew_limit $first_pin]
  print_path $last_pin
  if {$last_time > $insertion_limit} {
    fault [format "clock %s: insertion delay %.3f ns at %s, over %.2f ns" $name $last_time $last_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fault [format "clock %s: skew %.3f ns from %s to %s, over %.2f ns" $name $skew $first_pin $last_pin $skew_limit]
  }

  # Port registers against the mean arrival of the flops
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach member $flops {
    lassign $member pin time macro cell
    if {![dict exists $registers $cell]} continue
    incr count
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_pin $pin
    }
  }
  if {$count} {
    puts [format "port regs  %-10s %6d  farthest from the mean %6.3f ns  (limit %.2f)  at %s" \
      $name $count $worst $port_spread_limit $worst_pin]
  }
  if {$worst > $port_spread_limit} {
    fault [format "clock %s: port register %s lies %.3f ns from the mean arrival" $name $worst_pin $worst]
  }
}

proc measure {} {
  global clock_names port_patterns corner_names
  set corner slow
  if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} { set corner $::env(CORNER) }
  if {![dict exists $corner_names $corner]} { stop "CORNER must be one of [dict keys $corner_names], not $corner" }
  set note [load_design $corner]
  if {![llength [get_libs -quiet *[dict get $corner_names $corner]*]]} {
    stop "LIB_FILES hold no library of [dict get $corner_names $corner]"
  }
  puts "corner [dict get $corner_names $corner], parasitics: $note, derates left out"
  set sinks [tree_sinks $clock_names]
  set registers [port_registers $port_patterns]
  foreach name $clock_names {
    judge_clock $name [dict get $sinks $name] $registers
  }
}

if {[catch measure message]} { stop $message }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach text $faults { puts "FAULT $text" }
if {[llength $faults]} {
  puts "CLOCK INSERTION CHECK FAILED: [llength $faults] faults"
  exit 1
}
puts "CLOCK INSERTION CHECK PASSED"
