# ----------------------------------------------------------------------------
# clock_eco.tcl  Core clock balancing on the routed layout
# ----------------------------------------------------------------------------
# The tree stage balances the core tree on the placement estimate, which
# puts some branches up to 0.28 ns later than their routes come out. This
# stage measures the routed tree with the final report's extraction at the
# slow corner, without derates, and puts a trim buffer ahead of each leaf
# whose earliest sink lies more than SKEW_TARGET before the tree's latest
# sink, as long as the leaf's latest sink stays a trim step before it. Each
# round routes the trims and their nets, extracts again and measures again.
# Only new cells move; every other cell and every other net's route stay.
#
# Environment: INPUT_DB, OUTPUT_DB, OUTPUT_DEF, SDC_FILE, RCX_RULES,
# FILL_CELLS, STD_LIB, SRAM_LIB, REPO_DIR, and SKEW_TARGET (ns).

set skew_target [expr {double($::env(SKEW_TARGET))}]
set trim_cell   sky130_fd_sc_hd__clkbuf_1
# The slowest trim step, a clkbuf_1 ahead of a leaf at the slow corner
set trim_step   0.25
set rounds_most 3
set clock_name  core_clk

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
foreach inst [$block getInsts] { $inst setUserFlag1 }

define_corners slow
read_liberty -corner slow $::env(STD_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
unset_timing_derate
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
source $::env(REPO_DIR)/flow/padding.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# ----------------------------------------------------------------------------
# Measure: the earliest and latest sink of each leaf, the cell that drives
# the sinks' clock net
# ----------------------------------------------------------------------------
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc measure {} {
  global clock_name
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [file dirname $::env(OUTPUT_DEF)] clock_eco.spef]
  write_spef $spef
  read_spef $spef
  set leaves [dict create]
  set latest 0.0
  set earliest 1e9
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock_eco: no arrival at [get_full_name $pin]"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
    }
    if {$driver eq ""} { error "clock_eco: no driver for [get_full_name $pin]" }
    if {[dict exists $leaves $driver]} {
      lassign [dict get $leaves $driver] low high
      dict set leaves $driver [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set leaves $driver [list $arrival $arrival]
    }
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    incr count
  }
  if {!$count} { error "clock_eco: $clock_name reaches no register" }
  return [list $latest $earliest $count $leaves]
}

# Legalize the cells that this stage added, with every other cell locked
proc legalize_new_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getUserFlag1] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
remove_fillers
set trims 0
set touched {}
for {set round 1} {$round <= $rounds_most} {incr round} {
  lassign [measure] latest earliest count leaves
  set floor [expr {$latest - $skew_target}]
  utl::info FLW 990 [format "Clock ECO round %d: %d sinks of %s from %.3f to %.3f ns, skew %.3f ns, floor %.3f ns." \
    $round $count $clock_name $earliest $latest [expr {$latest - $earliest}] $floor]
  set chosen {}
  dict for {name span} $leaves {
    lassign $span low high
    if {$low >= $floor || $high + $trim_step > $latest} continue
    set inst [$block findInst $name]
    if {[clock_input $inst] eq "NULL"} {
      utl::warn FLW 991 "Clock ECO: leaf $name has no clock input pin and is left as it is."
      continue
    }
    lappend chosen [list $inst $low $high]
  }
  if {![llength $chosen]} break

  global_route -start_incremental
  foreach item $chosen {
    lassign $item inst low high
    set input [clock_input $inst]
    set upstream [$input getNet]
    set pin "[$inst getName]/[[$input getMTerm] getName]"
    set name ctree_eco_trim_$trims
    insert_buffer -buffer_cell $trim_cell -load_pins [get_pins $pin] \
      -buffer_name $name -net_name ctree_eco_trim_net_$trims
    # The trim is the new driver of the leaf's clock input
    set trim "NULL"
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} { set trim [$other getInst] }
    }
    if {$trim eq "NULL" || [$trim getUserFlag1]} { error "clock_eco: no trim buffer ahead of $pin" }
    set new_net [[$input getNet] getName]
    $trim setLocation {*}[$inst getLocation]
    $trim setPlacementStatus PLACED
    lappend touched [$upstream getName] $new_net
    utl::info FLW 992 [format "Clock ECO: %s ahead of %s, whose sinks lay at %.3f to %.3f ns." \
      [$trim getName] [$inst getName] $low $high]
    incr trims
  }

  legalize_new_cells $block

  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
  set touched {}
}

lassign [measure] latest earliest count leaves
utl::info FLW 993 [format "Clock ECO: %d trim buffers; %s from %.3f to %.3f ns, skew %.3f ns, on the flow's extraction." \
  $trims $clock_name $earliest $latest [expr {$latest - $earliest}]]

if {$trims} {
  set violations [check_antennas]
  if {$violations != 0} {
    repair_antennas -ratio_margin 30
    legalize_new_cells $block
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
    if {[check_antennas] != 0} { error "clock_eco: antenna violations remain after repair" }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
