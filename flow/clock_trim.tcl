# ----------------------------------------------------------------------------
# clock_trim.tcl  Core clock cluster balancing
# ----------------------------------------------------------------------------

set trim_cell        sky130_fd_sc_hd__clkbuf_1
set trim_step_ns     0.25
set trim_most        8

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc input_pin {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "no clock input on [$inst getName]"
}

proc pin_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {![llength $pin]} { return "" }
  set edge [expr {[[$iterm getMTerm] getName] eq "CLK_N" ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  expr {[string is double -strict $arrival] ? $arrival : ""}
}

proc is_clock_cell {inst} {
  regexp {__(clkbuf|sdlclkp)_} [[$inst getMaster] getName]
}

# The latest sink at or below a clock cell
proc latest_below {inst} {
  set worst ""
  set net [output_net $inst]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [expr {[is_clock_cell [$iterm getInst]] ? [latest_below [$iterm getInst]] : [pin_arrival $iterm]}]
    if {$arrival ne "" && ($worst eq "" || $arrival > $worst)} { set worst $arrival }
  }
  return $worst
}

# Cluster cells: those that the taps drive, with any trim buffers ahead of
# them counted as part of the tap's wire
proc cluster_cells {} {
  set block [ord::get_db_block]
  set clusters {}
  foreach inst [$block getInsts] {
    if {![string match ctree_tap_* [$inst getName]] || [string match *_cluster_* [$inst getName]]} continue
    if {[string match *_flops_leaf_* [$inst getName]]} continue
    set pending [list $inst]
    while {[llength $pending]} {
      set driver [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [[output_net $driver] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match ctree_trim_* [$load getName]]} { lappend pending $load } else { lappend clusters $load }
      }
    }
  }
  return $clusters
}

# A cluster buffer that drives a light net is first taken down a size,
# which slows it and saves its power, as long as its output slew stays
# under the limit below at the slow corner. Otherwise each pass adds at most
# one trim buffer ahead of a cluster, and only where the cluster lacks at
# least the slowest trim buffer's delay (0.25 ns with a cluster behind it),
# so that no cluster passes the latest sinks.
# The smaller cell's slew is taken from its load as 0.04 ns plus its slope
# at the slow corner (2.4 and 4.4 ns/pF for clkbuf_8 and clkbuf_4).
set downsize_slew_ns 0.22
set smaller_cell [dict create sky130_fd_sc_hd__clkbuf_16 {sky130_fd_sc_hd__clkbuf_8 2.4} \
                              sky130_fd_sc_hd__clkbuf_8  {sky130_fd_sc_hd__clkbuf_4 4.4}]

proc downsize {inst} {
  global smaller_cell downsize_slew_ns
  set master [[$inst getMaster] getName]
  if {![dict exists $smaller_cell $master]} { return 0 }
  lassign [dict get $smaller_cell $master] smaller slope
  set net [get_nets -quiet [[output_net $inst] getName]]
  if {![llength $net]} { return 0 }
  set load_pf [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  if {0.04 + $slope * $load_pf > $downsize_slew_ns} { return 0 }
  $inst swapMaster [[ord::get_db] findMaster $smaller]
  return 1
}

# Passes of balancing; refresh brings placement and parasitics up to date
# after each pass. Trim buffers are named after the stage.
proc balance_clusters {stage refresh} {
  global trim_cell trim_step_ns trim_most
  set trim_index 0
  set downsized 0
  uplevel #0 $refresh
  for {set pass 1} {$pass <= $trim_most} {incr pass} {
    set measured {}
    set latest 0.0
    foreach inst [cluster_cells] {
      set worst [latest_below $inst]
      if {$worst eq ""} continue
      lappend measured [list $inst $worst]
      set latest [expr {max($latest, $worst)}]
    }
    set added 0
    foreach cluster $measured {
      lassign $cluster inst worst
      if {$latest - $worst < $trim_step_ns} continue
      if {[downsize $inst]} {
        incr downsized
        incr added
        continue
      }
      set input [input_pin $inst]
      set pin_name "[[$input getInst] getName]/[[$input getMTerm] getName]"
      insert_buffer -buffer_cell $trim_cell -load_pins [get_pins $pin_name] \
        -buffer_name ctree_trim_${stage}_$trim_index -net_name ctree_trim_${stage}_net_$trim_index
      incr trim_index
      incr added
    }
    utl::info FLW 975 [format "Balancing at the %s stage, pass %d: %d of %d clusters lay a step or more before the latest sink at %.3f ns, %d cluster buffers taken down a size so far." \
      $stage $pass $added [llength $measured] $latest $downsized]
    uplevel #0 $refresh
    if {!$added} break
  }
}
