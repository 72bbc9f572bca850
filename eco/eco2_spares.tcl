# ----------------------------------------------------------------------------
# eco2_spares.tcl  ECO 2 netlist change on spare cells
# ----------------------------------------------------------------------------
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc find_one {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} { utl::error FLW 960 "ECO 2: '$pattern' matches [llength $found] cells, not one." }
  [ord::get_db_block] findInst [lindex $found 0]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {hypot($ax - $bx, $ay - $by)}
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 961 "ECO 2: [$inst getName]/$pin is not connected." }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc master_of {inst} { regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] "" }

# The port a clock pin's net is driven from, through the tree's buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set source [driver $net]
    if {$source eq ""} { return "" }
    set net "NULL"
    foreach iterm [[$source getInst] getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
    }
  }
  return ""
}

# Nets of a buffer tree that carry the signal of NET in its own sense:
# up through buffers and inverter pairs to the root, then down again.
proc repeater {inst} { regexp {^(buf|clkbuf|inv|clkinv)_\d+$} [master_of $inst] }
proc inverting {inst} { regexp {^(inv|clkinv)_} [master_of $inst] }

proc tree_nets {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [driver $net]
    if {$source eq "" || ![repeater [$source getInst]]} break
    if {[inverting [$source getInst]]} { set parity [expr {!$parity}] }
    set net [[[$source getInst] findITerm A] getNet]
  }
  set found {}
  set queue [list [list $net $parity]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current current_parity
    if {!$current_parity} { lappend found $current }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || ![repeater [$iterm getInst]]} continue
      set next [pin_net [$iterm getInst] [expr {[inverting [$iterm getInst]] ? "Y" : "X"}]]
      lappend queue [list $next [expr {$current_parity ^ [inverting [$iterm getInst]]}]]
    }
  }
  return $found
}

proc nearest_net {nets inst} {
  set best ""
  set best_distance Inf
  foreach net $nets {
    set source [driver $net]
    foreach iterm [$net getITerms] {
      set gap [distance [$iterm getInst] $inst]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $net
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is free while every input is on its cluster's tie nets.
set taken {}

proc free_spare {kind domain near} {
  global taken
  set best ""
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [master_of $inst] ne $kind || [$inst getName] in $taken} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]] && ![string match spare_*_high [$net getName]]} {
        set tied 0
      }
    }
    if {!$tied} continue
    if {$domain ne "" && [clock_port [pin_net $inst CLK]] ne $domain} continue
    set gap [distance $inst $near]
    if {$gap < $best_distance} {
      set best_distance $gap
      set best $inst
    }
  }
  if {$best eq ""} { utl::error FLW 962 "ECO 2: no free spare $kind of $domain near [$near getName]." }
  lappend taken [$best getName]
  return $best
}

# ----------------------------------------------------------------------------
# Changed connections
# ----------------------------------------------------------------------------
# Every net that gains or loses a pin is recorded, and routed again.
set changed {}

proc mark {net} {
  global changed
  if {$net ne "NULL" && [$net getName] ni $changed} { lappend changed [$net getName] }
}

# Spare gates, tie nets and the scan enable trees are dont_touch, and stay
# so once connected.
proc with_touch {objects script} {
  set kept [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  uplevel 1 $script
  foreach object $objects flag $kept { $object setDoNotTouch $flag }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  mark $old
  mark $net
  set objects [list $inst $net]
  if {$old ne "NULL"} { lappend objects $old }
  with_touch $objects {
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# ----------------------------------------------------------------------------
# Cells of the frozen layout that the fix joins
# ----------------------------------------------------------------------------
set core_sync_first  [find_one {u_sync_core_reset.stage\\\[0\\\]*}]
set ready_flop       [find_one {u_ingress_control.in_ready$*}]
set core_sync_last   [find_one {u_sync_core_reset.stage\\\[1\\\]*}]
set fabric_sync_last [find_one {u_sync_fabric_reset.stage\\\[1\\\]*}]
set core_reset       [pin_net $core_sync_first D]
set core_seen        [pin_net $core_sync_last Q]
set fabric_seen_low  [pin_net $fabric_sync_last Q]

# core_clear is the inverter on the synchronizer's output
set core_clear ""
foreach iterm [$core_seen getITerms] {
  if {[$iterm isInputSignal] && [regexp {^inv_} [master_of [$iterm getInst]]]} {
    set core_clear [pin_net [$iterm getInst] Y]
  }
}
if {$core_clear eq ""} { utl::error FLW 963 "ECO 2: no inverter drives core_clear from [$core_seen getName]." }

# ----------------------------------------------------------------------------
# Spares of the fix
# ----------------------------------------------------------------------------
# Each is the nearest free spare of its kind to the cell that it joins.
set settled      [free_spare sdfrtp_1 core_clk $core_sync_first]
set clearing     [free_spare sdfrtp_1 fabric_clk [[driver $core_clear] getInst]]
set cleared      [free_spare sdfrtp_1 fabric_clk $clearing]
set stages       {}
set previous     $cleared
for {set stage 0} {$stage < 2} {incr stage} {
  set previous [free_spare sdfrtp_1 core_clk $previous]
  lappend stages $previous
}
set settled_next [free_spare or2_1 "" $settled]
set seen_gate    [free_spare and2_1 "" $fabric_sync_last]
set ready_gate   [free_spare and2_1 "" $ready_flop]
set ready_nor    [free_spare nor2_1 "" $ready_flop]

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
set settled_net  [new_net core_settled]
set clearing_net [new_net fabric_clearing]
set cleared_net  [new_net fabric_cleared]
set next_net    [new_net core_settled_next]
set seen_net    [new_net fabric_seen]

# Core flag, set once the acknowledgement is seen
attach $settled Q $settled_net
attach $settled D $next_net
attach $settled_next X $next_net
attach $settled_next A $settled_net

# The flag crosses in place of the core reset
attach $core_sync_first D $settled_net

# Acknowledgement and its synchronizer
attach $clearing D $core_clear
attach $clearing Q $clearing_net
attach $cleared D $clearing_net
attach $cleared Q $cleared_net
set stage_input $cleared_net
foreach flop $stages index {0 1} {
  attach $flop D $stage_input
  set stage_input [new_net "u_sync_fabric_cleared.stage\\\[$index\\\]"]
  attach $flop Q $stage_input
}
attach $settled_next B $stage_input

# The core side's clear holds until the flag is set. The scan path from the
# synchronizer runs through the clear's repeater tree, so every scan input
# in that tree is moved back onto the synchronizer's output.
set scan_loads {}
foreach net [tree_nets $fabric_seen_low] {
  if {$net eq $fabric_seen_low} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { lappend scan_loads [$iterm getInst] }
  }
}
foreach iterm [$fabric_seen_low getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
  attach [$iterm getInst] [[$iterm getMTerm] getName] $seen_net
}
attach $seen_gate A $fabric_seen_low
attach $seen_gate B $settled_net
attach $seen_gate X $seen_net
foreach inst $scan_loads {
  attach $inst SCD $fabric_seen_low
}

# in_ready takes no word while either acknowledgement register is high
set acknowledge_low [new_net u_ingress_control.acknowledge_low]
set ready_next      [new_net u_ingress_control.ready_next]
attach $ready_nor A $clearing_net
attach $ready_nor B $cleared_net
attach $ready_nor Y $acknowledge_low
attach $ready_gate A [pin_net $ready_flop D]
attach $ready_gate B $acknowledge_low
attach $ready_gate X $ready_next
attach $ready_flop D $ready_next

# Resets, from the nearest net of each reset tree
set core_reset_nets   [tree_nets $core_reset]
set fabric_reset_nets [tree_nets [pin_net $core_sync_first RESET_B]]
foreach flop [list $settled {*}$stages] {
  attach $flop RESET_B [nearest_net $core_reset_nets $flop]
}
foreach flop [list $clearing $cleared] {
  attach $flop RESET_B [nearest_net $fabric_reset_nets $flop]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each new flop goes on a chain of its clock just ahead of that chain's
# nearest flop. Core flops go on different chains, in the assignment with the
# least total distance. A new flop's scan input takes that flop's, its scan
# enable the nearest net of the scan enable tree, and that flop's scan input
# comes from the new one.
set chains {}
set stream [open $::env(BASE_CHAINS)]
gets $stream header
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] chain domain position name
  dict lappend chains $chain [list $domain $name]
}
close $stream

proc nearest_member {members domain flop} {
  set candidates {}
  foreach member $members {
    lassign $member member_domain name
    if {$member_domain ne $domain} continue
    lappend candidates [list $name [distance [[ord::get_db_block] findInst $name] $flop]]
  }
  if {![llength $candidates]} { return [list "" Inf] }
  lindex [lsort -real -index 1 $candidates] 0
}

proc assign {flops chains options} {
  if {![llength $flops]} { return [list {} 0.0] }
  set best [list {} Inf]
  set rest [lassign $flops flop]
  foreach chain $chains {
    set option [dict get $options $flop $chain]
    if {[lindex $option 1] == Inf} continue
    lassign [assign $rest [lsearch -all -inline -not -exact $chains $chain] $options] tail total
    set total [expr {$total + [lindex $option 1]}]
    if {$total < [lindex $best 1]} { set best [list [list $flop $chain {*}$tail] $total] }
  }
  return $best
}

set options {}
set new_flops {}
dict for {chain members} $chains {
  foreach flop [list $settled {*}$stages] {
    dict set options $flop $chain [nearest_member $members core $flop]
  }
  foreach flop [list $clearing $cleared] {
    dict set options $flop $chain [nearest_member $members fabric $flop]
  }
}
set placement [lindex [assign [list $settled {*}$stages] [dict keys $chains] $options] 0]
foreach flop [list $clearing $cleared] {
  set best {}
  dict for {chain members} $chains {
    set gap [lindex [dict get $options $flop $chain] 1]
    if {![llength $best] || $gap < [lindex $best 1]} { set best [list $chain $gap] }
  }
  lappend placement $flop [lindex $best 0]
}

# A spare flop's output cannot drive a link over 100 um within the slew
# limit, so such a link is driven through the nearest free spare buffer.
set scan_enable_nets [tree_nets [pin_net $core_sync_first SCE]]
set link_limit [expr {100.0 * $dbu}]
set link_buffers {}
set chain_of {}
foreach {flop chain} $placement {
  lassign [dict get $options $flop $chain] successor_name gap
  set successor [$block findInst $successor_name]
  attach $flop SCD [pin_net $successor SCD]
  attach $flop SCE [nearest_net $scan_enable_nets $flop]
  if {$gap > $link_limit} {
    set buffer [free_spare buf_2 "" $flop]
    set link_net [new_net scan_link_$chain]
    attach $buffer A [pin_net $flop Q]
    attach $buffer X $link_net
    attach $successor SCD $link_net
    lappend link_buffers $buffer $chain
  } else {
    attach $successor SCD [pin_net $flop Q]
  }
  set members [dict get $chains $chain]
  set index [lsearch -index 1 -exact $members $successor_name]
  set domain [lindex [lindex $members $index] 0]
  dict set chains $chain [linsert $members $index [list $domain [$flop getName]]]
  dict set chain_of [$flop getName] [list $chain $successor_name [expr {$gap / $dbu}]]
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
set stream [open $::env(OUTPUT_CHAINS) w]
puts $stream $header
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $stream [join [list $chain [lindex $member 0] $position [lindex $member 1]] "\t"]
    incr position
  }
}
close $stream

set functions [list \
  $settled      "core_settled, the core flag" \
  $clearing     "fabric_clearing, the fabric side's acknowledgement" \
  $cleared      "fabric_cleared, the acknowledgement one edge later" \
  [lindex $stages 0] "u_sync_fabric_cleared stage 0" \
  [lindex $stages 1] "u_sync_fabric_cleared stage 1" \
  $settled_next "core_settled_next, the flag's set term" \
  $seen_gate    "fabric_seen, the core side's clear held on the flag" \
  $ready_nor    "u_ingress_control.acknowledge_low, neither acknowledgement register high" \
  $ready_gate   "u_ingress_control.ready_next, in_ready held while the acknowledgement is high"]
foreach {buffer chain} $link_buffers {
  lappend functions $buffer "scan_link_$chain, the scan link of chain $chain"
}
set stream [open $::env(OUTPUT_SPARES) w]
puts $stream "# Spare cells that ECO 2 uses, written by eco/eco2_spares.tcl"
puts $stream [join {instance master x_um y_um clock chain function} "\t"]
foreach {inst function} $functions {
  lassign [center $inst] x y
  set clock [expr {[$inst findITerm CLK] eq "NULL" ? "-" : [clock_port [pin_net $inst CLK]]}]
  set chain [expr {[dict exists $chain_of [$inst getName]] ? [lindex [dict get $chain_of [$inst getName]] 0] : "-"}]
  puts $stream [join [list [$inst getName] [master_of $inst] [format %.3f [expr {$x / double($dbu)}]] \
    [format %.3f [expr {$y / double($dbu)}]] $clock $chain $function] "\t"]
  utl::info FLW 964 [format "ECO 2: %-16s %-9s (%.1f, %.1f) %s" [$inst getName] [master_of $inst] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $function]
}
close $stream
dict for {name entry} $chain_of {
  lassign $entry chain successor gap
  utl::info FLW 965 [format "ECO 2: %s joins chain %s ahead of %s, %.1f um away" $name $chain $successor $gap]
}

# The changed nets lose their wires; the router gives them new ones
set stream [open $::env(OUTPUT_NETS) w]
foreach name [lsort $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $stream $name
}
close $stream
utl::info FLW 966 "ECO 2: [llength $taken] spares used, [llength $changed] nets changed."

write_def $::env(OUTPUT_DEF)
