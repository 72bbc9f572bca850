# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains and the scan enable tree
# ----------------------------------------------------------------------------
# Runs after the first global placement. Chains 0 to 6 share the core_clk
# flops in balanced strips, chain 7 takes the fabric_clk flops. Each chain
# runs up one half of its strip and down the other, so that both of its ends
# lie at the south edge with the scan ports.

source $::env(REPO_DIR)/flow/buffer_tree.tcl

# The read data capture cells go beside their macro pins first, held there
# through global placement, so that the chains are stitched over their
# final places (flow/capture_place.tcl).
source $::env(REPO_DIR)/flow/capture_place.tcl
capture_place FIRM

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The input port behind a net, through buffers, inverters and clock gates.
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK}} { set next $iterm }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc is_flop {inst} {
  string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv)_\d+$} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------
# Synchronizer stages are ordered at the place that they take after global
# placement, the mean of their instance's last stages (flow/sync_place.tcl),
# so that no stage's output runs to a scan successor far from the stack.
source $::env(REPO_DIR)/flow/sync_place.tcl
set stack_center {}
dict for {name columns} [sync_chains] {
  set ends [lmap column $columns { cell_center [lindex $column end] }]
  set x [expr {[tcl::mathop::+ {*}[lmap end $ends { lindex $end 0 }]] / double([llength $ends])}]
  set y [expr {[tcl::mathop::+ {*}[lmap end $ends { lindex $end 1 }]] / double([llength $ends])}]
  foreach column $columns {
    foreach inst $column { dict set stack_center [$inst getName] [list $x $y] }
  }
}

set domain_of_port {core_clk core fabric_clk fabric}
set flops {core {} fabric {}}
set domain {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  set port [source_port [$clock_pin getNet]]
  if {![dict exists $domain_of_port $port]} {
    utl::error FLW 921 "Flop [$inst getName] is clocked from '$port', no chain clock."
  }
  set name [$inst getName]
  dict set domain $name [dict get $domain_of_port $port]
  lassign [cell_center $inst] x y
  if {[dict exists $stack_center $name]} { lassign [dict get $stack_center $name] x y }
  dict lappend flops [dict get $domain_of_port $port] [list $x $y $name $falling]
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------
# A first stage samples a flop of the other domain or an input port, through
# a few gates at most (the reset synchronizers sample their port, the reset
# handshakes a test multiplexer). Any flop that does so is treated as one,
# and no chain may end on it. Constants feed the stages of some reset
# synchronizers, so a flop loading a constant while a reset port clears it
# counts too. The search reaches eight gates, twice the floorplan check's
# four, because repair rebuilds logic ahead of the flops after the chains
# are stitched: at four, a chain came to end on an output stage register
# whose data path repair had brought within four gates of pix_ready.
proc foreign_source {net domain_name domain depth} {
  if {$net eq "NULL" || $depth > 8} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  set driver [net_driver $net]
  if {$driver eq ""} { return 0 }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return [expr {[dict get $domain [$inst getName]] ne $domain_name}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [foreign_source [$iterm getNet] $domain_name $domain [expr {$depth + ![is_buffer $inst]}]]} { return 1 }
  }
  return 0
}

set first_stages {}
foreach {domain_name members} $flops {
  foreach member $members {
    set inst [$block findInst [lindex $member 2]]
    set data_net [[$inst findITerm D] getNet]
    if {[foreign_source $data_net $domain_name $domain 0]} {
      dict set first_stages [$inst getName] 1
      continue
    }
    set driver [expr {$data_net eq "NULL" ? "" : [net_driver $data_net]}]
    if {$driver ne "" && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
      foreach control {RESET_B SET_B} {
        set control_pin [$inst findITerm $control]
        if {$control_pin ne "NULL" && [source_port [$control_pin getNet]] ne ""} {
          dict set first_stages [$inst getName] 1
        }
      }
    }
  }
}
utl::info FLW 925 "[dict size $first_stages] flops sample another domain or a port."

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------
# Up one half and down the other, in bands whose height balances the wire
# along the bands against the wire across them.
proc serpentine {members} {
  set members [lsort -real -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set order {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] upward {1 0} {
    if {![llength $part]} continue
    set xs [lmap member $part { lindex $member 0 }]
    set ys [lmap member $part { lindex $member 1 }]
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set bands  [expr {max(1, round(sqrt([llength $part] * $height / (3.0 * $width))))}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set banded {}
    foreach member $part {
      set band [expr {min($bands - 1, int(([lindex $member 1] - $bottom) / $height * $bands))}]
      if {!$upward} { set band [expr {$bands - 1 - $band}] }
      set along [expr {$band % 2 ? -[lindex $member 0] : [lindex $member 0]}]
      lappend banded [list $band $along [lindex $member 2] [lindex $member 3]]
    }
    foreach member [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
      lappend order [lrange $member 2 3]
    }
  }
  return $order
}

# Falling-edge flops shift first, so that no lockup latch is needed.
proc finish_chain {order first_stages} {
  set order [concat [lsearch -all -inline -index 1 $order 1] [lsearch -all -inline -index 1 $order 0]]
  set names [lmap member $order { lindex $member 0 }]
  for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [lindex $names $index]]} break
  }
  if {$index < 0} { utl::error FLW 922 "A chain holds synchronizer first stages only." }
  return [concat [lreplace $names $index $index] [list [lindex $names $index]]]
}

set chains {}
set core_flops [lsort -real -index 0 [dict get $flops core]]
set core_chains [expr {$::env(SCAN_CHAIN_COUNT) - 1}]
set count [llength $core_flops]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$count / $core_chains + ($chain < $count % $core_chains)}]
  set strip [lrange $core_flops $start [expr {$start + $length - 1}]]
  lappend chains [finish_chain [serpentine $strip] $first_stages]
  incr start $length
}
lappend chains [finish_chain [serpentine [dict get $flops fabric]] $first_stages]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]

# Drivers left without loads once a scan output is taken off its tie.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {$input ne "NULL"} { remove_unloaded $input }
  }
}

set output_gate_master [$db findMaster sky130_fd_sc_hd__and2_2]
set output_buffer_master [$db findMaster sky130_fd_sc_hd__buf_16]
set test_mode_net [[$block findBTerm test_mode] getNet]

set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "chain\tdomain\tposition\tinstance"
set chain 0
foreach names $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_q$position"]
    }
    set previous [$output getNet]
    puts $chain_file "$chain\t[dict get $domain $name]\t$position\t$name"
    incr position
  }

  # The chain's last flop may have no reset, so the output is gated by
  # test_mode. It then stays low in function mode, as the RTL ties it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} { remove_unloaded $tied }
  set gate [odb::dbInst_create $block $output_gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated
  lassign [[$block findInst [lindex $names end]] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Sign-off wants a buffer at every output that switches. Port buffering
  # skips these outputs, which are constant under the functional case
  # analysis, so each gets its own, kept from buffer removal. It is the
  # largest buffer, since it may stand far from its port and no repair
  # sizes it.
  set port_buffer [odb::dbInst_create $block $output_buffer_master "scan_out_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_out_net_$chain"]
  [$port_buffer findITerm A] connect $gated
  [$port_buffer findITerm X] connect $buffered
  $port connect $buffered
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  foreach object [list $port_buffer $buffered] { $object setDoNotTouch 1 }
  incr chain
}
close $chain_file

# ----------------------------------------------------------------------------
# Scan enable, test mode and scan input buffers
# ----------------------------------------------------------------------------
# scan_en reaches every flop. Its loads are split by location into groups
# of at most 24, each behind a buffer at the group's centre, level by level
# until the port drives a single buffer. test_mode and the
# scan inputs get the same. The repair steps leave the nets of these ports
# alone under case analysis, and the trees are kept from buffer removal.

# Loads lying far apart get buffers of their own, since the trees are kept
# from repair: a single buffer on test_mode, which reaches the scan output
# gates at the ends of all chains, drove a net of 2 ns slew. A group spans
# at most 300 um at the leaves, twice that at each level above, where the
# buffers are the largest.
set port_buffers {scan_en buf_8 test_mode buf_4}
for {set chain 0} {$chain < $::env(SCAN_CHAIN_COUNT)} {incr chain} {
  lappend port_buffers "scan_in\[$chain\]" buf_4
}
foreach {port buffer_name} $port_buffers {
  set loads {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list {*}[cell_center [$iterm getInst]] $iterm] }
  }
  set levels [build_buffer_tree $port $loads sky130_fd_sc_hd__$buffer_name sky130_fd_sc_hd__buf_16 24 24 300]
  utl::info FLW 923 "Buffer tree of $levels levels on $port."
}
utl::info FLW 924 "Stitched [llength $chains] chains of [lmap names $chains { llength $names }] flops."
