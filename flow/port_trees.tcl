# ----------------------------------------------------------------------------
# port_trees.tcl  Scan enable and test mode trees after the clock tree
# ----------------------------------------------------------------------------
# The scan stitching builds these trees on the first global placement. The
# final placement then moves their loads, the port bands among them, and the
# designed clock tree moves and copies the clock gates, whose test enables
# are scan_en loads. A leaf left over such loads drove them from up to a gap
# away, with slews of 1.2 to 1.8 ns that no repair mends, since the nets are
# constant in function mode and kept from repair. Each tree is rebuilt here
# from the final places of its loads: at most 24 loads within 300 um at the
# leaves, and above them two buffers under one buf_16, within twice the span
# at each level up to 1,200 um. With four under each, the top buffer drove a
# net across the die with a slew of 0.9 ns.

source $::env(REPO_DIR)/flow/buffer_tree.tcl

proc rebuild_port_tree {port leaf_cell upper_cell leaf_limit upper_limit span_um widest_um} {
  set block [ord::get_db_block]
  set root  [[$block findBTerm $port] getNet]
  set stem  [tree_stem $port]

  # The loads below the old tree, and the tree's own cells and nets. A
  # buffer that placement repair put on the port's own net, which the tree
  # does not keep from repair, counts as a cell of the old tree.
  set loads {}
  set old_cells {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ${stem}_tree_* [$inst getName]]
          || ($net eq $root && [regexp {__(clk)?buf(buf)?_\d+$} [[$inst getMaster] getName]])} {
        lappend old_cells $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads [list {*}[cell_center $inst] $iterm]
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

  set levels [build_buffer_tree $port $loads $leaf_cell $upper_cell $leaf_limit $upper_limit $span_um $widest_um]
  utl::info FLW 981 "Rebuilt the buffer tree of $port on the final placement, $levels levels."
}

rebuild_port_tree scan_en   sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16 24 2 300 1200
rebuild_port_tree test_mode sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_16 24 2 300 1200
