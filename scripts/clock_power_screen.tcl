# ----------------------------------------------------------------------------
# clock_power_screen.tcl  Clock and block power of a tree-stage layout
# ----------------------------------------------------------------------------
# Reads the layout as DEF at the typical corner on the placement estimate,
# with the workload activity that a sign-off run of a reference layout
# wrote. Registers, clock gate enables and synthesized nets keep their names
# between layouts of one netlist, so their activity carries over by name.
# The tree's own cells are new, so every pin behind a clock gate is given
# the gate's gated clock, which the gate's enable activity sets; left to the
# timer, a gated branch would count as free-running.

foreach name {LAYOUT_DEF LEF_FILES LIB_FILES SDC_FILE ACTIVITY RC_FILE} {
  if {![info exists ::env($name)]} { puts "FAULT $name is not set"; exit 1 }
}
foreach file [concat $::env(LAYOUT_DEF) $::env(LEF_FILES) $::env(LIB_FILES) $::env(SDC_FILE) $::env(ACTIVITY) $::env(RC_FILE)] {
  if {![file readable $file]} { puts "FAULT cannot read $file"; exit 1 }
}

define_corners typical
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty -corner typical $lib }
read_def $::env(LAYOUT_DEF)
source $::env(RC_FILE)
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
namespace eval ::so {}
if {[catch { source $::env(ACTIVITY) } message]} { puts "FAULT activity: $message"; exit 1 }
set annotated [array size ::so::activity]
if {!$annotated} { puts "FAULT activity: no pin activity in $::env(ACTIVITY)"; exit 1 }

proc pin_activity {pin} {
  lassign [get_property $pin activity] density duty origin
  expr {$origin eq "user" ? [list $density $duty] : ""}
}

proc pin_named {cell name} {
  get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"
}

# Gated clocks: each gate passes its clock while its enable is high, so its
# output toggles twice in every enabled cycle.
# A repair buffer or inverter that this layout added ahead of an enable has
# no activity of its own, so the enable's is found behind it.
proc enable_activity {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set activity [pin_activity $pin]
    if {$activity ne ""} { return $activity }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set activity [pin_activity $driver]
    if {$activity ne ""} { return $activity }
    set cell [get_cells -of_objects $driver]
    set type [get_property $cell ref_name]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_} $type]} { return "" }
    set pin [pin_named $cell A]
    if {![llength $pin]} { return "" }
    if {[regexp {__(inv|clkinv)_} $type]} {
      set upstream [enable_activity $pin]
      if {$upstream eq ""} { return "" }
      return [list [lindex $upstream 0] [expr {1.0 - [lindex $upstream 1]}]]
    }
  }
  return ""
}

# The enables' activity is read first, since every activity set afterwards
# makes the timer propagate activity again.
set core_period [get_property [get_clocks core_clk] period]
set gates {}
set unknown {}
foreach cell [get_cells -quiet -filter "ref_name =~ *__sdlclkp_*"] {
  set activity [enable_activity [pin_named $cell GATE]]
  if {$activity eq ""} {
    lappend unknown [get_full_name $cell]
    set activity {0 1}
  }
  lappend gates [list $cell [lindex $activity 1]]
}

set gated 0
foreach gate $gates {
  lassign $gate cell duty
  set density [expr {2.0 * $duty / ($core_period * 1e-9)}]
  set pending [list [pin_named $cell GCLK]]
  while {[llength $pending]} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    sta::set_power_pin_activity $driver $density [expr {$duty / 2}]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      sta::set_power_pin_activity $load $density [expr {$duty / 2}]
      set inst [get_cells -of_objects $load]
      if {[string match *__clkbuf_* [get_property $inst ref_name]]} { lappend pending [pin_named $inst X] }
    }
  }
  incr gated
}
if {[llength $unknown]} {
  puts "note: [llength $unknown] clock gates have no enable activity and count as always open, first [lindex $unknown 0]"
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
set stage_patterns {
  root        {^ctree_root$}
  hub         {^ctree_hub_}
  top         {^ctree_node_\d+$}
  second      {^ctree_node_\d+_\d+$}
  trim        {^ctree_trim_}
  macro       {^ctree_macro_}
  gate        {^ctree_gate_\d+_copy_}
  gate-leaf   {^ctree_gate_\d+_leaf_}
  leaf        {_flops_leaf_}
  cluster     {^ctree_tap_\d+_cluster_}
  tap         {^ctree_tap_\d+_\d+$}
  fabric      {fabric_clk}
  gate        {\.u_cg$}
}
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { dict set clock_cells [get_full_name [$pin instance]] 1 }
}
set total 0.0
set clock 0.0
set classes {}
foreach inst [sta::network_leaf_instances] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  set name [get_full_name $inst]
  if {![dict exists $clock_cells $name]} continue
  set clock [expr {$clock + $power}]
  set cell [regsub {^sky130_fd_sc_hd__} [get_property $inst ref_name] {}]
  set class "other $cell"
  foreach {label pattern} $::stage_patterns {
    if {[regexp $pattern $name]} { set class "$label $cell"; break }
  }
  dict incr classes "$class count"
  dict set classes "$class mw" [expr {([dict exists $classes "$class mw"] ? [dict get $classes "$class mw"] : 0.0) + $power * 1e3}]
}
puts [format "activity: %d pins and ports named, %d clock gates with their gated branches" $annotated $gated]
foreach key [lsort [dict keys $classes "* count"]] {
  set class [string range $key 0 end-6]
  puts [format "clock cells  %-22s %6d  %7.3f mW" $class [dict get $classes $key] [dict get $classes "$class mw"]]
}
puts [format "clock network %.3f mW" [expr {$clock * 1e3}]]
puts [format "block power   %.3f mW" [expr {$total * 1e3}]]
