# ----------------------------------------------------------------------------
# port_trees.tcl  Scan enable and test mode trees after placement
# ----------------------------------------------------------------------------
# The scan stitching builds these trees on the first global placement. The
# final placement then moves their loads, the port bands among them, and a
# tree leaf came to drive flops up to a gap away, with slews of 1.8 ns that
# no repair mends, since the nets are constant in function mode and kept
# from repair. Each tree is rebuilt here from the legalized places of its
# loads: at most 24 loads within 300 um at the leaves, and above them two
# buffers under one buf_16, within twice the span at each level up to
# 1,200 um. With four under each, the top buffer drove a net across the die
# with a slew of 0.9 ns. A level whose loads lie too far apart to join is
# joined without the bound.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc tree_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most limit loads and at most span across, split across the
# longer side
proc tree_groups {loads limit span} {
  if {[llength $loads] <= 1} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && max($width, $height) <= $span} { return [list $loads] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  concat [tree_groups [lrange $loads 0 [expr {$half - 1}]] $limit $span] \
         [tree_groups [lrange $loads $half end] $limit $span]
}

proc rebuild_port_tree {port leaf_cell upper_cell leaf_limit upper_limit span_um} {
  global block db dbu
  set root [[$block findBTerm $port] getNet]
  set stem [string trim [regsub -all {[^A-Za-z0-9]+} $port _] _]

  # The loads below the old tree, and the tree's own cells and nets
  set loads {}
  set old_cells {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ${stem}_tree_* [$inst getName]]} {
        lappend old_cells $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads [list {*}[tree_center $inst] $iterm]
      }
    }
  }
  set old_nets [lmap inst $old_cells { [$inst findITerm X] getNet }]
  foreach object [concat $old_cells $old_nets] { $object setDoNotTouch 0 }
  foreach inst $old_cells net $old_nets {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $root
  }

  # Level by level, as the scan stitching builds them
  set level 0
  set tree {}
  while {[llength $loads] > 1 || $level == 0} {
    set span [expr {round($span_um * $dbu * min(2 ** $level, 4))}]
    set master [$db findMaster [expr {$level == 0 ? $leaf_cell : $upper_cell}]]
    set next {}
    set index 0
    set limit [expr {$level == 0 ? $leaf_limit : $upper_limit}]
    set groups [tree_groups $loads $limit $span]
    if {$level > 0 && [llength $groups] == [llength $loads]} {
      set groups [tree_groups $loads $limit [expr {100 * $span}]]
    }
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master "${stem}_tree_${level}_$index"]
      set net [odb::dbNet_create $block "${stem}_tree_net_${level}_$index"]
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    set loads $next
    incr level
  }
  foreach object $tree { $object setDoNotTouch 1 }
  utl::info FLW 981 "Rebuilt the buffer tree of $port on the final placement, $level levels."
}

rebuild_port_tree scan_en   sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16 24 2 300
rebuild_port_tree test_mode sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_16 24 2 300
