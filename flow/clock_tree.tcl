# ----------------------------------------------------------------------------
# clock_tree.tcl  Designed core clock tree with equal stages below taps
# ----------------------------------------------------------------------------
# Runs before the tree builder, whose call in the stage names fabric_clk
# alone and so leaves this tree as it is built here.

source $::env(REPO_DIR)/flow/padding.tcl
source $::env(REPO_DIR)/flow/clock_trim.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set core   [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cells and limits
# ----------------------------------------------------------------------------
# Limits are loads per cell and the span of those loads. node_limits holds
# the loads per buffer for each level above the taps, fewer higher up where
# the wires are long.
set tree_cell       sky130_fd_sc_hd__clkbuf_16
set leaf_cell       sky130_fd_sc_hd__clkbuf_8
set big_leaf        sky130_fd_sc_hd__clkbuf_16
set gate_cell       sky130_fd_sc_hd__sdlclkp_4
set small_leaf      sky130_fd_sc_hd__clkbuf_4
set leaf_limit      20
set leaf_span_um    100.0
set gate_limit      8
set gate_span_um    50.0
set cluster_limit   10
set cluster_span_um 200.0
set tap_limit       8
set tap_span_um     300.0
set fanout_levels   2
set node_limits     {1 2 2 1}
set node_span_um    500.0
set hub_limit       12
set raised_limit    5
set raised_span_um  120.0
set far_um          1000.0
set far_pair_um     150.0
set far_repeat_um   1800.0
set halo_um         3.0

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_center {iterm} {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  inst_center [$iterm getInst]
}

# Places where no cell may stand: macros with a halo, hard blockages
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set halo [expr {round($halo_um * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The nearest point outside every keepout, moving across one edge at a time
proc legal_point {x y} {
  global keepouts core
  for {set tries 0} {$tries < 8} {incr tries} {
    set moved 0
    foreach box $keepouts {
      lassign $box x1 y1 x2 y2
      if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
      set moves [list [list [expr {$x - $x1}] [expr {$x1 - 1}] $y] [list [expr {$x2 - $x}] [expr {$x2 + 1}] $y] \
                      [list [expr {$y - $y1}] $x [expr {$y1 - 1}]] [list [expr {$y2 - $y}] $x [expr {$y2 + 1}]]]
      set best ""
      foreach move [lsort -integer -index 0 $moves] {
        lassign $move distance new_x new_y
        if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
          set best $move
          break
        }
      }
      if {$best eq ""} continue
      lassign $best distance x y
      set moved 1
    }
    if {!$moved} break
  }
  list $x $y
}

proc centroid {items} {
  set weight 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    lassign $item x y count
    set weight [expr {$weight + $count}]
    set sum_x [expr {$sum_x + $x * $count}]
    set sum_y [expr {$sum_y + $y * $count}]
  }
  list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]
}

# Two halves of equal weight, across the longer side of the items' extent
proc halve {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -real -index $axis $items]
  set total [tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]]
  set running 0
  set cut 0
  foreach item $items {
    if {$running + [lindex $item 2] / 2.0 > $total / 2.0 && $cut > 0} break
    set running [expr {$running + [lindex $item 2]}]
    incr cut
  }
  if {$cut >= [llength $items]} { set cut [expr {[llength $items] - 1}] }
  list [lrange $items 0 [expr {$cut - 1}]] [lrange $items $cut end]
}

proc quarter {items} {
  if {[llength $items] < 4} { return [lmap item $items { list $item }] }
  set parts {}
  foreach half [halve $items] {
    if {[llength $half] < 2} {
      lappend parts $half
    } else {
      lappend parts {*}[halve $half]
    }
  }
  return $parts
}

# Groups of at most limit items and at most span (database units) across,
# split across the longer side
proc split_by_location {items limit {span 0}} {
  if {[llength $items] <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && ($span == 0 || max($width, $height) <= $span)} { return [list $items] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -real -index $axis $items]
  set half [expr {[llength $items] / 2}]
  concat [split_by_location [lrange $items 0 [expr {$half - 1}]] $limit $span] \
         [split_by_location [lrange $items $half end] $limit $span]
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
set made 0
proc new_buffer {master_name name x y {kind CLOCK}} {
  global block db made
  lassign [legal_point $x $y] x y
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $kind
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  incr made
  return $inst
}

proc attach {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Leaf buffers for sink pins, each at the centroid of its group; returns
# their inputs as {x y 1 iterm} items.
proc leaf_layer {sinks stem {smallest ""}} {
  global leaf_cell big_leaf small_leaf leaf_limit leaf_span_um dbu
  if {$smallest eq ""} { set smallest $small_leaf }
  set inputs {}
  if {![llength $sinks]} { return $inputs }
  set index 0
  foreach group [split_by_location $sinks $leaf_limit [expr {round($leaf_span_um * $dbu)}]] {
    lassign [centroid [lmap sink $group { list [lindex $sink 0] [lindex $sink 1] 1 }]] x y
    set count [llength $group]
    set cell [expr {$count > 4 ? $leaf_cell : $smallest}]
    set buffer [new_buffer $cell ${stem}_leaf_$index $x $y]
    attach [lmap sink $group { lindex $sink 3 }] [output_net $buffer]
    lappend inputs [list $x $y $count [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------
set root_net [[$block findBTerm core_clk] getNet]
set flops {}
set gates {}
set macro_pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [iterm_center $iterm] x y
  if {[$master getType] eq "BLOCK"} {
    lappend macro_pins [list $x $y 1 $iterm]
  } elseif {[string match *__sdlclkp_* [$master getName]]} {
    lappend gates [list $x $y 1 $iterm]
  } else {
    lappend flops [list $x $y 1 $iterm]
  }
}
if {![llength $flops]} { utl::error FLW 971 "core_clk drives no flop directly." }

# ----------------------------------------------------------------------------
# Below the taps
# ----------------------------------------------------------------------------
# Every sink ends two stages below its tap: a cluster buffer, then a leaf
# buffer or clock gate. Macro clock pins get the same two stages.
set cluster_loads {}

# A clock gate stands at the cluster stage, where one copy serves up to ten
# leaf buffers of its own flops and the leaves are idle while it is closed.
# Standing there, it sees its clock a leaf stage earlier than its flops, so
# only a gate whose enable has the margin is raised; the others stay at the
# leaf level, one copy for each leaf group of at most eight flops, fed from
# the cluster stage. The enable slack is taken with ideal clocks before the
# tree, where a leaf copy loses about its own delay and a raised copy that
# and a leaf stage, so a raised gate needs the tree stage's margin on top
# of both. A gate that drives a macro pin stands at the cluster stage and
# drives the pin alone. The copies share the gate's enable, and a copy's
# test enable joins the scan_en port, whose tree is rebuilt over the gates'
# new places afterwards.
set raise_slack_ns  1.65
estimate_parasitics -placement

proc enable_slack {inst} {
  set pin [get_pins -quiet "[$inst getName]/GATE"]
  if {![llength $pin]} { return "" }
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$path eq ""} { return "" }
  set slack [get_property $path slack]
  expr {[string is double -strict $slack] ? $slack : ""}
}
proc clone_gate {inst name} {
  global block db gate_cell
  set clone [odb::dbInst_create $block [$db findMaster $gate_cell] $name]
  [$clone findITerm GATE] connect [[$inst findITerm GATE] getNet]
  [$clone findITerm SCE] connect [[$block findBTerm scan_en] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  return $clone
}

# Every enable is timed before the first gate moves, since the tree is not
# whole while it is being built.
set ideal_slack {}
foreach gate $gates {
  set inst [[lindex $gate 3] getInst]
  dict set ideal_slack [$inst getName] [enable_slack $inst]
}

set gate_index 0
set clones 0
set raised 0
set gate_table {}
foreach gate $gates {
  lassign $gate x y weight iterm
  set inst [$iterm getInst]
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  set drives_macro 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lappend sinks [list {*}[iterm_center $load] 1 $load]
    if {[[[$load getInst] getMaster] getType] eq "BLOCK"} { set drives_macro 1 }
  }
  set stem "ctree_gate_$gate_index"
  incr gate_index
  $inst swapMaster [$db findMaster $gate_cell]

  if {$drives_macro} {
    lassign [legal_point {*}[centroid $sinks]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    lappend cluster_loads [list $x $y 1 $iterm]
    lappend gate_table [list [$inst getName] macro 1 [dict get $ideal_slack [$inst getName]] $stem]
    continue
  }

  set slack [dict get $ideal_slack [$inst getName]]
  if {$slack ne "" && $slack >= $raise_slack_ns} {
    set leaves [leaf_layer $sinks $stem]
    set group_index 0
    foreach group [split_by_location $leaves $raised_limit [expr {round($raised_span_um * $dbu)}]] {
      lassign [legal_point {*}[centroid $group]] x y
      if {$group_index == 0} {
        set copy $inst
        set copy_net $net
      } else {
        set copy [clone_gate $inst ${stem}_copy_$group_index]
        set copy_net [[$copy findITerm GCLK] getNet]
        incr clones
      }
      attach [lmap leaf $group { lindex $leaf 3 }] $copy_net
      $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
      $copy setPlacementStatus PLACED
      set weight [tcl::mathop::+ {*}[lmap leaf $group { lindex $leaf 2 }]]
      lappend cluster_loads [list $x $y $weight [$copy findITerm CLK]]
      incr group_index
    }
    incr raised
    lappend gate_table [list [$inst getName] cluster $group_index $slack $stem]
    continue
  }

  set group_index 0
  foreach group [split_by_location $sinks $gate_limit [expr {round($gate_span_um * $dbu)}]] {
    lassign [legal_point {*}[centroid $group]] x y
    if {$group_index == 0} {
      set leaf_gate $inst
    } else {
      set leaf_gate [clone_gate $inst ${stem}_copy_$group_index]
      attach [lmap sink $group { lindex $sink 3 }] [[$leaf_gate findITerm GCLK] getNet]
      incr clones
    }
    $leaf_gate setLocation [expr {$x - [[$leaf_gate getMaster] getWidth] / 2}] $y
    $leaf_gate setPlacementStatus PLACED
    lappend cluster_loads [list $x $y [llength $group] [$leaf_gate findITerm CLK] leaf]
    incr group_index
  }
  lappend gate_table [list [$inst getName] leaf $group_index $slack $stem]
}
utl::info FLW 974 "$gate_index clock gates, $raised of them at the cluster stage, with $clones copies."

# Macro clock pins: a cluster and a leaf buffer beside the pin
set macro_index 0
foreach pin $macro_pins {
  lassign $pin x y weight iterm
  set stem "ctree_macro_$macro_index"
  set leaf [new_buffer $leaf_cell ${stem}_leaf $x $y]
  attach [list $iterm] [output_net $leaf]
  set cluster [new_buffer $tree_cell ${stem}_cluster $x $y]
  attach [list [$leaf findITerm A]] [output_net $cluster]
  lappend cluster_loads [list $x $y 1 [$cluster findITerm A]]
  incr macro_index
}

# Flops without a gate: leaf buffers, then cluster buffers over the leaves,
# built tap by tap once the taps are known
foreach flop $flops {
  lassign $flop x y weight iterm
  lappend cluster_loads [list $x $y 1 $iterm flop]
}

# ----------------------------------------------------------------------------
# Taps and the levels above them
# ----------------------------------------------------------------------------
# Two levels of four-way splits of equal weight give 16 tap groups. Each
# level returns the input pins of its buffers as {x y weight pin}.
set tap_counts {}
set tap_index 0

proc build_tap {group} {
  global tree_cell cluster_limit cluster_span_um tap_limit tap_span_um tap_counts tap_index dbu
  set stem "ctree_tap_$tap_index"
  incr tap_index
  set loads {}
  set tap_flops {}
  set gate_leaves {}
  foreach item $group {
    switch [lindex $item 4] {
      flop    { lappend tap_flops $item }
      leaf    { lappend gate_leaves [lrange $item 0 3] }
      default { lappend loads $item }
    }
  }
  set cluster_index 0
  set leaves [concat [leaf_layer $tap_flops ${stem}_flops] $gate_leaves]
  set span [expr {round($cluster_span_um * $dbu)}]
  foreach cluster [expr {[llength $leaves] ? [split_by_location $leaves $cluster_limit $span] : {}}] {
    lassign [centroid $cluster] x y
    set buffer [new_buffer $tree_cell ${stem}_cluster_$cluster_index $x $y]
    attach [lmap leaf $cluster { lindex $leaf 3 }] [output_net $buffer]
    lappend loads [list $x $y [llength $cluster] [$buffer findITerm A]]
    incr cluster_index
  }
  # Loads that lie far apart get taps of their own, all fed from the same
  # parent, so that no tap drives a long wire to a distant gap.
  set inputs {}
  set part 0
  foreach tap_loads [split_by_location $loads $tap_limit [expr {round($tap_span_um * $dbu)}]] {
    lassign [centroid $tap_loads] x y
    set tap [new_buffer $tree_cell ${stem}_$part $x $y]
    attach [lmap load $tap_loads { lindex $load 3 }] [output_net $tap]
    lappend inputs [list $x $y 1 [$tap findITerm A]]
    incr part
  }
  lappend tap_counts [tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]]
  return $inputs
}

# A level's buffers each drive a few inputs of the level below, lying at
# most a span apart, so that none drives long wires to far children. All
# buffers of a node hang on the node's parent.
proc build_node {items level name} {
  global tree_cell node_limits node_span_um dbu
  if {$level == 0} { return [build_tap $items] }
  set pins {}
  set index 0
  foreach part [quarter $items] {
    if {[llength $part]} {
      lappend pins {*}[build_node $part [expr {$level - 1}] ${name}_$index]
      incr index
    }
  }
  # The span doubles with each level up, and the top level has none.
  set span [expr {$level == $::fanout_levels ? 0 : round($node_span_um * $dbu * 2 ** ($level - 1))}]
  set inputs {}
  set part 0

  # Taps far from the middle are fed by a top-level buffer each, or by one
  # for two taps that stand close, with no second-level buffer between.
  # Their top-level wires are the longest, and a second-level buffer behind
  # such a wire took its slew and put those taps up to 0.9 ns after the near
  # ones.
  if {$level == 1} {
    lassign $::tree_middle tree_x tree_y
    set near {}
    set far {}
    foreach pin $pins {
      if {abs([lindex $pin 0] - $tree_x) + abs([lindex $pin 1] - $tree_y) > $::far_um * $dbu} {
        lappend far $pin
      } else {
        lappend near $pin
      }
    }
    # A far group past far_repeat_um gets a repeater half way. A single
    # wire of 2.2 mm to a tap at a die corner came to 0.76 ns of slew at
    # sign-off, over the 0.75 ns limit.
    set far_index 0
    foreach group [expr {[llength $far] ? [split_by_location $far 2 [expr {round($::far_pair_um * $dbu)}]] : {}}] {
      lassign [centroid $group] x y
      set iterms [lmap pin $group { lindex $pin 3 }]
      if {abs($x - $tree_x) + abs($y - $tree_y) > $::far_repeat_um * $dbu} {
        set repeater [new_buffer $tree_cell ${name}_far_$far_index [expr {($x + $tree_x) / 2}] [expr {($y + $tree_y) / 2}]]
        attach $iterms [output_net $repeater]
        set iterms [list [$repeater findITerm A]]
        incr far_index
      }
      lappend inputs [list $x $y [llength $group] $iterms]
    }
    set pins $near
    if {![llength $pins]} { return $inputs }
  }

  # The top buffers stand together at the middle of everything, where the
  # trunk from the pin ends.
  lassign [centroid $pins] middle_x middle_y
  foreach group [split_by_location $pins [dict get $node_limits $level] $span] {
    lassign [expr {$level == $::fanout_levels ? [list $middle_x $middle_y] : [centroid $group]}] x y

    set buffer [new_buffer $tree_cell ${name}_$part $x $y]
    attach [concat {*}[lmap pin $group { lindex $pin 3 }]] [output_net $buffer]
    lappend inputs [list $x $y 1 [$buffer findITerm A]]
    incr part
  }
  return $inputs
}

set tree_middle [centroid $cluster_loads]
set top [build_node $cluster_loads $fanout_levels ctree_node]
utl::info FLW 972 "[llength $tap_counts] taps of [tcl::mathfunc::min {*}$tap_counts] to [tcl::mathfunc::max {*}$tap_counts] sinks."

# The root buffer stands at the pin and drives the top node over the trunk.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + round(2 * 2.72 * $dbu)}]
set root [new_buffer $tree_cell ctree_root $root_x $root_y]
[$root findITerm A] connect $root_net

# Hub buffers at the middle spread the trunk to the top buffers, which
# stand there too, so that the root drives the trunk and a few inputs.
lassign [centroid $top] middle_x middle_y
set hub_index 0
foreach group [split_by_location $top $hub_limit] {
  set hub [new_buffer $tree_cell ctree_hub_$hub_index $middle_x $middle_y]
  attach [lmap pin $group { lindex $pin 3 }] [output_net $hub]
  attach [list [$hub findITerm A]] [output_net $root]
  incr hub_index
}

utl::info FLW 973 "Built the core clock tree from $made cells."

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------
# With the tree legalized and its wires estimated, each cluster that lies
# early against the latest sinks is slowed. Clock pins are measured at the
# slow corner; the SDC's derates scale all of them alike.
detailed_placement
set_propagated_clock [get_clocks core_clk]
balance_clusters tree {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Sign-off holds clock pins to 150 ps at the typical corner, which the slow
# corner's estimate reaches at about 0.24 ns. A leaf whose pins pass 0.22 ns
# is taken up a size.
set slow_slew_ns 0.22
set larger_cell [dict create sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
                             sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16]

proc clock_pin_slews {} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk0 clk1}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew]} { lappend slews [list $iterm $slew] }
    }
  }
  return $slews
}

set upsized 0
foreach entry [clock_pin_slews] {
  lassign $entry iterm slew
  if {$slew <= $slow_slew_ns} continue
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    set leaf [$driver getInst]
    set master [[$leaf getMaster] getName]
    if {[dict exists $larger_cell $master]} {
      $leaf swapMaster [$db findMaster [dict get $larger_cell $master]]
      incr upsized
    }
  }
}
estimate_parasitics -placement
set over 0
set worst_slew 0.0
foreach entry [clock_pin_slews] {
  lassign $entry iterm slew
  if {$slew > $slow_slew_ns} { incr over }
  set worst_slew [expr {max($worst_slew, $slew)}]
}
utl::info FLW 978 [format "%d leaves taken up a size for slew; clock pins over %.2f ns at the slow corner: %d, worst %.3f ns." \
  $upsized $slow_slew_ns $over $worst_slew]

# ----------------------------------------------------------------------------
# Clock gate places
# ----------------------------------------------------------------------------
# Kept for the enable report after repair, where the constraints count the
# port delays from the built tree.
set ::clock_gate_table $gate_table
