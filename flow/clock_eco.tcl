# ----------------------------------------------------------------------------
# clock_eco.tcl  Core clock balancing on the routed layout
# ----------------------------------------------------------------------------
set skew_target [expr {double($::env(SKEW_TARGET))}]
set trim_cell   sky130_fd_sc_hd__clkbuf_1
# The slowest trim step, a clkbuf_1 ahead of a leaf at the slow corner
set trim_step   0.25
set rounds_most 3
# Kept between a sink and the floor when a trim is taken out, and between a
# sink and the latest when a buffer is taken down a size
set remove_guard 0.02
# A tap or cluster is taken down a size where its output slew stays under
# the tree's limit for that step at the slow corner; the slew is taken from
# its load as 0.04 ns plus the smaller cell's slope, and the added delay as
# the difference of the slopes times the load plus 0.02 ns.
set downsize_slew_ns 0.22
# Its input net is routed again, with antenna repair, so a cell whose input
# slew is within 0.25 ns of the 0.75 ns limit keeps its size: the far taps
# on the top level's long wires.
set input_slew_ns 0.50
set smaller_cell [dict create sky130_fd_sc_hd__clkbuf_16 {sky130_fd_sc_hd__clkbuf_8 2.4 1.25} \
                              sky130_fd_sc_hd__clkbuf_8  {sky130_fd_sc_hd__clkbuf_4 4.4 2.4}]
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

# The cell that drives an instance's clock input
proc clock_parent {inst} {
  set input [clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "NULL" }
  foreach other [[$input getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return "NULL"
}

proc pin_arrival {inst pin} {
  set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock_eco: no arrival at [$inst getName]/$pin"
  }
  return $arrival
}

# Returns the latest and earliest sink, the count, a dict of leaves with
# their earliest and latest sink, and a dict of the tree stage's trim buffers
# with the earliest sink below each and the delay that taking it out saves
# (from its input to its load's clock input).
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

  # Every clock cell above each leaf, with the earliest and latest sink below
  set block [ord::get_db_block]
  set spans [dict create]
  dict for {name span} $leaves {
    lassign $span low high
    set inst [$block findInst $name]
    for {set depth 0} {$depth < 40} {incr depth} {
      set inst [clock_parent $inst]
      if {$inst eq "NULL"} break
      set above [$inst getName]
      if {[dict exists $spans $above]} {
        lassign [dict get $spans $above] other_low other_high
        dict set spans $above [list [expr {min($other_low, $low)}] [expr {max($other_high, $high)}]]
      } else {
        dict set spans $above [list $low $high]
      }
    }
  }
  set trims [dict create]
  dict for {name span} $spans {
    if {[string match ctree_trim_tree_* $name]} { dict set trims $name [lindex $span 0] }
  }
  set saved [dict create]
  dict for {trim low} $trims {
    set inst [$block findInst $trim]
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set delay [expr {[pin_arrival [$load getInst] [[$load getMTerm] getName]] - [pin_arrival $inst A]}]
    dict set saved $trim [list $low $delay]
  }
  return [list $latest $earliest $count $leaves $saved $spans]
}

# Takes a trim buffer out: its load goes on its input net
proc remove_trim {block inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set held [list [$input isDoNotTouch] [$output isDoNotTouch]]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm [$inst getITerms] { $iterm disconnect }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  $input setDoNotTouch [lindex $held 0]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [$input getName]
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
set removed 0
set downsized 0
set touched {}
for {set round 1} {$round <= $rounds_most} {incr round} {
  lassign [measure] latest earliest count leaves saved spans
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
  # One trim a chain each round, the one nearest its load
  set taken {}
  dict for {trim figures} $saved {
    lassign $figures low delay
    if {$low - $delay < $floor + $remove_guard} continue
    set inst [$block findInst $trim]
    set below_trim 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match ctree_trim_tree_* [[$iterm getInst] getName]]} { set below_trim 1 }
    }
    if {$below_trim} continue
    lappend taken $inst
  }
  # Taps and clusters a size down, one cell a path each round, where the
  # output slew stays under the tree's limit and the latest sink below keeps
  # twice the predicted delay before the tree's latest
  set smaller {}
  set blocked [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^ctree_tap_\d+_(\d+|cluster_\d+)$} $name]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $smaller_cell $master] || ![dict exists $spans $name]} continue
    lassign [dict get $smaller_cell $master] cell small_slope big_slope
    set net [get_nets -quiet [[[$inst findITerm X] getNet] getName]]
    if {![llength $net]} continue
    # Its input net is routed again, and antenna repair may load it
    set input_slew [get_property [get_pins "$name/A"] slew_max_rise]
    if {![string is double -strict $input_slew] || $input_slew > $input_slew_ns} continue
    set load_pf [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
    if {0.04 + $small_slope * $load_pf > $downsize_slew_ns} continue
    set delay [expr {($small_slope - $big_slope) * $load_pf + 0.02}]
    lassign [dict get $spans $name] low high
    if {$high + 2 * $delay > $latest - $remove_guard} continue
    if {[dict exists $blocked $name]} continue
    set ancestors {}
    set up $inst
    set clear 1
    for {set depth 0} {$depth < 40} {incr depth} {
      set up [clock_parent $up]
      if {$up eq "NULL"} break
      if {[lsearch -exact $smaller [$up getName]] >= 0} { set clear 0; break }
      lappend ancestors [$up getName]
    }
    if {!$clear} continue
    foreach above $ancestors { dict set blocked $above 1 }
    lappend smaller $name
  }
  if {![llength $chosen] && ![llength $taken] && ![llength $smaller]} break

  global_route -start_incremental
  foreach inst $taken {
    lappend touched [remove_trim $block $inst]
    incr removed
  }
  utl::info FLW 994 "Clock ECO round $round: [llength $taken] trim buffers of the tree stage taken out."
  foreach name $smaller {
    set inst [$block findInst $name]
    set cell [lindex [dict get $smaller_cell [[$inst getMaster] getName]] 0]
    $inst swapMaster [$db findMaster $cell]
    $inst clearUserFlag1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    incr downsized
  }
  utl::info FLW 995 "Clock ECO round $round: [llength $smaller] taps and clusters taken a size down."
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

lassign [measure] latest earliest count leaves saved spans
utl::info FLW 993 [format "Clock ECO: %d trim buffers added, %d taken out, %d buffers taken a size down; %s from %.3f to %.3f ns, skew %.3f ns, on the flow's extraction." \
  $trims $removed $downsized $clock_name $earliest $latest [expr {$latest - $earliest}]]

if {$trims || $removed || $downsized} {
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
