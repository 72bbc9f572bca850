# ----------------------------------------------------------------------------
# buffer_tree.tcl  Buffer trees on the test ports
# ----------------------------------------------------------------------------

# Centre of a cell in database units
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net name stem of a port
proc tree_stem {port} {
  string trim [regsub -all {[^A-Za-z0-9]+} $port _] _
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

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Builds the tree of a port over its loads, given as {x y iterm}, level by
# level until the port drives one buffer, and returns the number of levels.
# Each buffer stands at the mean of its group. A group spans at most span_um
# at the leaves and twice as much at each level up, to at most widest_um. A
# level above the leaves whose loads lie too far apart to join any is joined
# without the bound. The trees are kept from buffer removal and repair.
proc build_buffer_tree {port loads leaf_cell upper_cell leaf_limit upper_limit span_um {widest_um Inf}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set root  [[$block findBTerm $port] getNet]
  set stem  [tree_stem $port]

  set level 0
  set tree {}
  while {[llength $loads] > 1 || $level == 0} {
    set span   [expr {round(min($span_um * 2 ** $level, $widest_um) * $dbu)}]
    set limit  [expr {$level == 0 ? $leaf_limit : $upper_limit}]
    set master [$db findMaster [expr {$level == 0 ? $leaf_cell : $upper_cell}]]
    set groups [tree_groups $loads $limit $span]
    if {$level > 0 && [llength $groups] == [llength $loads]} {
      set groups [tree_groups $loads $limit [expr {100 * $span}]]
    }

    set next {}
    set index 0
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
  return $level
}
