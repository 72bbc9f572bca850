# ----------------------------------------------------------------------------
# check_floorplan.tcl  Block layout against floorplan, scan and spare targets
# ----------------------------------------------------------------------------
# Run as: openroad -exit scripts/check_floorplan.tcl, with PLACED_DEF,
# SCAN_CHAINS, SYNTH_AREA and FLOW_CONFIG in the environment, and with
# USED_SPARES for the layout of a metal-only ECO. PLACED_DEF can also be a
# routed and filled DEF. Prints each fault and exits with 1 if there is any.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set aspect_target      [expr {4.0 / 3.0}]
set aspect_tolerance   0.005
set start_utilization  0.45
set utilization_margin 0.01
set edge_channel       40.0
set end_channel        60.0
set p1_gap             110.0
set p0_gap             93.8
set top_step           6.9
set top_offset         0.8
set mouth_depth        80.0
set bank_sites         {W0 W1 W2 W3 E0 E1 E2 E3}
set site_orients       {W0 R0 W1 MX W2 R0 W3 MX E0 MY E1 R180 E2 MY E3 R180}
set chain_domains      {core core core core core core core fabric}
set clock_domains      {core_clk core fabric_clk fabric}
set signal_layers      {met1 met2 met3 met4}
set grid_layers        {met4 met5}
set spare_units        {u_ingress_control u_response_control}
set spare_unit_reach   100.0
set spare_unit_flops   8
set spare_unit_gates   8
set spare_unit_pairs   2
set spare_reach        150.0
set spare_area_share   0.02
set capture_reach      30.0
set sync_reach         20.0

set pin_sides {
  north {in_* rsp_* fabric_clk fabric_rst_n}
  east  {pix_* frame_sync}
  south {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
}

set faults {}
proc fault {text} { lappend ::faults $text }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# A DEF holds no core area, and the flow cuts the rows under hard blockages,
# so the core is taken as the rows together with those blockages.
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x1 core_y1 core_x2 core_y2
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set core_x1 [expr {min($core_x1, [$box xMin])}]
  set core_y1 [expr {min($core_y1, [$box yMin])}]
  set core_x2 [expr {max($core_x2, [$box xMax])}]
  set core_y2 [expr {max($core_y2, [$box yMax])}]
}
lassign [lmap value [list $core_x1 $core_y1 $core_x2 $core_y2] { expr {$value / $dbu} }] \
  core_left core_bottom core_right core_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# ----------------------------------------------------------------------------
# Used spares list
# ----------------------------------------------------------------------------
set eco [expr {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""}]
set used_spares {}
if {$eco && [catch {open $::env(USED_SPARES)} channel]} {
  fault "used spares list $::env(USED_SPARES) cannot be read"
} elseif {$eco} {
  set header {instance master x_um y_um clock chain function}
  set number 0
  set header_seen 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trimright $line \r]
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {!$header_seen} {
      if {$fields ne $header} {
        fault "used spares list line $number is not the header '[join $header]'"
        break
      }
      set header_seen 1
      continue
    }
    lassign $fields name master x y clock chain
    if {[llength $fields] != [llength $header] || $name eq "" || $master eq "" || $clock eq ""
        || ![string is double -strict $x] || ![string is double -strict $y]
        || ($chain ne "-" && ![string is integer -strict $chain])} {
      fault "used spares list line $number cannot be read"
    } elseif {[dict exists $used_spares $name]} {
      fault "used spares list names $name twice"
    } else {
      dict set used_spares $name [list $master $x $y $clock $chain]
    }
  }
  close $channel
  if {![dict size $used_spares]} { fault "used spares list names no cell" }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set aspect [expr {$core_width / $core_height}]
if {abs($aspect / $aspect_target - 1) > $aspect_tolerance} {
  fault [format "outline aspect %.4f, not 4:3 within %.1f %%" $aspect [expr {100 * $aspect_tolerance}]]
}
set channel [open $::env(SYNTH_AREA)]
regexp {area\s+([0-9.]+)} [read $channel] -> synth_area
close $channel
set utilization [expr {$synth_area / ($core_width * $core_height)}]
if {abs($utilization - $start_utilization) > $utilization_margin} {
  fault [format "starting utilization %.1f %%, not 45 %% within 1 point" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Macro sites and orientations
# ----------------------------------------------------------------------------
set columns {W {} E {}}
set open_mouths {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set macro [list [expr {[$box yMin] / $dbu}] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
    [expr {[$box yMax] / $dbu}] [$inst getOrient] [$inst getName]]
  dict lappend columns [expr {[$box xMin] / $dbu < ($core_left + $core_right) / 2 ? "W" : "E"}] $macro
}
foreach column {W E} {
  set macros [lsort -real -index 0 [dict get $columns $column]]
  if {[llength $macros] != 4} {
    fault "column $column holds [llength $macros] macros, not 4"
    continue
  }
  set row 0
  foreach macro $macros {
    lassign $macro bottom left right top orient name
    set site $column$row
    if {[dict get $site_orients $site] ne $orient} {
      fault "$name at $site is $orient, not [dict get $site_orients $site]"
    }
    if {![regexp -nocase {bank\D*?(\d+)} $name -> bank] || [lindex $bank_sites $bank] ne $site} {
      fault "$name stands at $site, which is not its bank's site"
    }
    set step [expr {fmod($top - $top_offset, $top_step)}]
    if {min($step, $top_step - $step) > 0.05} {
      fault [format "$name top edge %.2f is not 0.8 um above a multiple of 6.9 um" $top]
    }
    set edge [expr {$column eq "W" ? $left - $core_left : $core_right - $right}]
    if {$edge < $edge_channel || $edge > $edge_channel + 1} {
      fault [format "$name leaves a %.2f um channel at the core edge, not 40 um" $edge]
    }
    incr row
  }
  lassign [lmap macro $macros { lindex $macro 0 }] bottom0 bottom1 bottom2 bottom3
  lassign [lmap macro $macros { lindex $macro 3 }] top0 top1 top2 top3
  set gaps [list south [expr {$bottom0 - $core_bottom}] p1 [expr {$bottom1 - $top0}] \
    p0 [expr {$bottom2 - $top1}] p1 [expr {$bottom3 - $top2}] north [expr {$core_top - $top3}]]
  foreach {kind gap} $gaps {
    set wrong [switch $kind {
      p1      { expr {abs($gap - $p1_gap) > $top_step} }
      p0      { expr {$gap < $p0_gap || $gap > $p0_gap + $top_step} }
      default { expr {$gap < $end_channel} }
    }]
    if {$wrong} { fault [format "column $column: $kind gap of %.2f um" $gap] }
  }

  # Blockages at the mouth of every gap, spine side: soft at P1 gaps, hard
  # at P0 gaps and end channels, which stay free of cells
  set mouth_x [expr {$column eq "W" ? [list [expr {$right - $mouth_depth}] $right] : [list $left [expr {$left + $mouth_depth}]]}]
  set spans [list 0 [list $core_bottom $bottom0] 1 [list $top0 $bottom1] 0 [list $top1 $bottom2] \
    1 [list $top2 $bottom3] 0 [list $top3 $core_top]]
  foreach {soft span} $spans {
    lassign $mouth_x x1 x2
    lassign $span y1 y2
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] == $soft && [$box xMin] <= round($x1 * $dbu) && [$box xMax] >= round($x2 * $dbu)
          && [$box yMin] <= round($y1 * $dbu) && [$box yMax] >= round($y2 * $dbu)} {
        set covered 1
      }
    }
    set kind [expr {$soft ? "soft" : "hard"}]
    if {!$covered} { fault [format "column $column: no $kind blockage over the mouth at y %.1f to %.1f" $y1 $y2] }
    if {!$soft} { lappend open_mouths [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] }
  }
}

# Edge channels between the columns and the core edges, hard-blocked over
# their whole height
foreach column {W E} {
  set macros [dict get $columns $column]
  if {![llength $macros]} continue
  set x1 [expr {$column eq "W" ? $core_left : [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 2 }]]}]
  set x2 [expr {$column eq "W" ? [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 1 }]] : $core_right}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= round($x1 * $dbu) && [$box xMax] >= round($x2 * $dbu)
        && [$box yMin] <= round($core_bottom * $dbu) && [$box yMax] >= round($core_top * $dbu)} {
      set covered 1
    }
  }
  if {!$covered} { fault "column $column: no hard blockage over the edge channel" }
  lappend open_mouths [lmap value [list $x1 $core_bottom $x2 $core_top] { expr {round($value * $dbu)} }]
}

# Cells in a mouth or edge channel that must stay open, taps aside
set crowded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach mouth $open_mouths {
    lassign $mouth x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { incr crowded }
  }
}
if {$crowded} { fault "$crowded cells stand in the open mouths and edge channels" }

# Rows under hard blockages, which the flow cuts away
set covered_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] > [$area xMin] && [$box xMin] < [$area xMax]
        && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      lappend covered_rows [$row getName]
      break
    }
  }
}
if {[llength $covered_rows]} {
  fault "[lindex $covered_rows 0] and [expr {[llength $covered_rows] - 1}] more rows run under hard blockages"
}

# ----------------------------------------------------------------------------
# Read data capture
# ----------------------------------------------------------------------------
# The specification registers macro read data at once, and the read data
# pins drive at most 27.6 fF, so the flop that captures each pin must stand
# within capture_reach um of it, from the pin's centre to the flop's centre
# along x and y. The flop is found through the pin's net: its loads, and
# through at most three buffers or gates to a flop's D pin. The flow sets
# the capture cells in the two rows past the macro halo, centred on the pin
# (9 um across and 7 um along the edge at most), and legalization around
# the taps, 14 um apart, may move them by up to one tap pitch.
proc capture_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(s|e|se)?df} $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend flops $inst }
      continue
    }
    if {$depth == 0 || [[$inst getMaster] getType] ne "CORE"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend flops {*}[capture_flops [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  lsort -unique $flops
}

set capture_pins 0
set capture_far {}
set capture_worst 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^dout\d+\[\d+\]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    incr capture_pins
    set flops [capture_flops [$iterm getNet] 3]
    if {![llength $flops]} {
      fault "read data pin $pin drives no capture flop"
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    foreach flop $flops {
      set box [$flop getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $pin_x)
                        + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pin_y)}]
      set capture_worst [expr {max($capture_worst, $distance)}]
      if {$distance > $capture_reach} { lappend capture_far [list $distance [$flop getName] $pin] }
    }
  }
}
if {[llength $capture_far]} {
  lassign [lindex [lsort -real -decreasing -index 0 $capture_far] 0] distance name pin
  fault [format "read data capture flops over %.0f um from their pins: %d, worst %.1f um (%s from %s)" \
    $capture_reach [llength $capture_far] $distance $name $pin]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set side [expr {$y >= [$die yMax] / $dbu - 1 ? "north" : $y <= [$die yMin] / $dbu + 1 ? "south" :
                  $x >= [$die xMax] / $dbu - 1 ? "east" : $x <= [$die xMin] / $dbu + 1 ? "west" : "inside"}]
  set wanted ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $edge } }
  }
  if {$side ne $wanted} { fault "port $name is on the $side side, not $wanted" }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni $signal_layers} { fault "port $name is on $layer" }
  if {$name eq "core_clk" && abs($x - ($core_left + $core_right) / 2) > 5} {
    fault [format "core_clk enters at x %.1f, not the middle of the south edge" $x]
  }
}

# ----------------------------------------------------------------------------
# Routing layers and grid
# ----------------------------------------------------------------------------
set channel [open $::env(FLOW_CONFIG)]
set config [read $channel]
close $channel
foreach {variable wanted} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
  if {![regexp -line "^export\\s+$variable\\s*=\\s*(\\S+)" $config -> value] || $value ne $wanted} {
    fault "flow setting $variable is not $wanted"
  }
}
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[$box getWireShapeType] in {FOLLOWPIN DRCFILL}} continue
      dict set strap_layers $layer 1
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} { fault "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
}
if {[lsort [dict keys $strap_layers]] ne $grid_layers} {
  fault "grid straps on [lsort [dict keys $strap_layers]], not on met4 and met5"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc is_buffer {inst} {
  regexp {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv)_\d+$} [[$inst getMaster] getName]
}

# The cell pin that drives a net, behind the buffers and inverters that
# repair put in; an odd number of inverters marks it with a tilde.
proc data_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set tilde [expr {$inverted % 2 ? "~" : ""}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $tilde[$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    # The test_mode gate ahead of each scan output passes the chain on A.
    if {[string match scan_out_gate_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|inv|clkinv|clkinvlp|bufinv)_\d+$} \
          [[$inst getMaster] getName] -> kind]} {
      return "$tilde[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {[string match *inv* $kind]} { incr inverted }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
    }
  }
  return ""
}

proc flop_clock {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
  clock_port [$pin getNet]
}

# Whether a net carries, through a few gates at most, a flop of another
# clock than the given one or an input port: a synchronizer's first stage.
proc foreign_source {net clock depth} {
  if {$net eq "NULL" || $depth > 4} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  set driver [net_driver $net]
  if {$driver eq ""} { return 0 }
  set inst [$driver getInst]
  if {[string match *__sdf* [[$inst getMaster] getName]]} {
    return [expr {[flop_clock $inst] ne $clock}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [foreign_source [$iterm getNet] $clock [expr {$depth + ![is_buffer $inst]}]]} { return 1 }
  }
  return 0
}

set chains {}
set channel [open $::env(SCAN_CHAINS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain domain position name
  dict lappend chains $chain [list $domain $name]
}
close $channel

if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7}} {
  fault "chains [lsort -integer [dict keys $chains]], not 0 to 7"
}
set chained {}
set core_lengths {}
set free_lengths {}
set used_chains {}
dict for {chain members} $chains {
  set used [lmap member $members { expr {[dict exists $used_spares [lindex $member 1]] ? [lindex $member 1] : [continue]} }]
  foreach name $used { dict lappend used_chains $name $chain }
  lappend free_lengths [expr {[llength $members] - [llength $used]}]
  if {$chain < 7} {
    lappend core_lengths [llength $members]
    if {[llength $used] > 1} { fault "core chain $chain holds [llength $used] used spares, [join $used { and }]" }
  }
  set previous "scan_in\[$chain\]"
  foreach member $members {
    lassign $member domain name
    dict incr chained $name
    if {$domain ne [lindex $chain_domains $chain]} { fault "chain $chain holds $name of the $domain domain" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "chain $chain names $name, which the design lacks"
      set previous ""
      continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
      fault "chain $chain names $name, which is not a scan flop"
      set previous ""
      continue
    }
    set port [flop_clock $inst]
    if {![dict exists $clock_domains $port] || [dict get $clock_domains $port] ne [lindex $chain_domains $chain]} {
      fault "chain $chain: $name is clocked by '$port'"
    }
    if {$previous eq "" || [data_source [[$inst findITerm SCD] getNet]] ne $previous} {
      fault "chain $chain is broken before $name"
    }
    set previous "$name/Q"
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL" || [data_source [$scan_out getNet]] ne $previous} {
    fault "chain $chain does not end on scan_out\[$chain\]"
  }
  set last [$block findInst [lindex $members end 1]]
  if {$last ne "NULL" && [$last findITerm D] ne "NULL"
      && [foreign_source [[$last findITerm D] getNet] [flop_clock $last] 0]} {
    fault "chain $chain ends on [$last getName], which samples another domain or a port"
  }
}

# The used spares are left out of the balance, since the ECO adds each to a
# chain that was already balanced.
set core_free_lengths [lmap {chain members} $chains length $free_lengths { expr {$chain < 7 ? $length : [continue]} }]
if {[llength $core_free_lengths]
    && [tcl::mathfunc::max {*}$core_free_lengths] - [tcl::mathfunc::min {*}$core_free_lengths] > 1} {
  fault "core chains of [lsort -integer $core_free_lengths] flops[expr {$eco ? " without the used spares" : ""}] are not balanced within one"
}
foreach inst [$block getInsts] {
  if {![string match *__sdf* [[$inst getMaster] getName]]} continue
  set count [expr {[dict exists $chained [$inst getName]] ? [dict get $chained [$inst getName]] : 0}]
  if {[dict exists $used_spares [$inst getName]]} {
    if {$count != 1} { fault "used spare flop [$inst getName] is in $count chains" }
  } elseif {[string match spare_* [$inst getName]]} {
    if {$count} { fault "spare flop [$inst getName] is in $count chains" }
  } elseif {$count != 1} {
    fault "scan flop [$inst getName] is in $count chains"
  }
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# The stages of a synchronizer are the flops of one instance named u_sync_*
# or u_reset_sync_* in the synthesized names. A stage follows another of its
# instance whose Q reaches its D directly or through the buffers and
# inverters that repair and hold fixing put in, four at most.
#
# Each stage must stand within sync_reach um of the one before, centre to
# centre. Two sdfrtp_1 stacked in adjacent rows stand 2.72 um apart, and
# abutted in one row 11.5 um (12.9 um at most for the wider drives). The
# flow stacks the stages and locks them through detailed placement. A stage
# that it cannot lock is left to legalization, whose improvement pass moves
# a cell by up to 5 row heights (13.6 um) along its row and one row across.
# The bound of 20 um holds a stacked pair after such a move (15 um at most)
# and an abutted pair after a shift of a few sites, and still catches a
# stage that stands apart from its pair.
set sync_of {}
foreach inst [$block getInsts] {
  if {![regexp {__(s|e|se)?df} [[$inst getMaster] getName]]} continue
  set path [split [$inst getName] .]
  set level [lsearch -all -regexp $path {^u_(reset_)?sync_}]
  if {[llength $level]} { dict set sync_of $inst [join [lrange $path 0 [lindex $level end]] .] }
}

set sync_links {}
set sync_linked {}
dict for {inst name} $sync_of {
  set net [[$inst findITerm D] getNet]
  set between {}
  for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    if {[dict exists $sync_of $source]} {
      if {[dict get $sync_of $source] eq $name} {
        lappend sync_links [list $source $inst $between]
        dict set sync_linked $source 1
        dict set sync_linked $inst 1
      }
      break
    }
    if {![is_buffer $source]} break
    lappend between $source
    set net [[$source findITerm A] getNet]
  }
}

if {![dict size $sync_of]} { fault "the block holds no synchronizer flop (u_sync_* or u_reset_sync_*)" }
dict for {inst name} $sync_of {
  if {![dict exists $sync_linked $inst]} { fault "synchronizer flop [$inst getName] follows and feeds no stage of $name" }
}
set sync_worst {0.0 "" ""}
# A buffer that repair put on a link must stand by the stages too, or the
# wire through it would take the resolution time that the stacking saves.
proc cell_distance {first second} {
  set box1 [$first getBBox]
  set box2 [$second getBBox]
  expr {hypot(([$box1 xMin] + [$box1 xMax] - [$box2 xMin] - [$box2 xMax]) / 2.0 / $::dbu,
              ([$box1 yMin] + [$box1 yMax] - [$box2 yMin] - [$box2 yMax]) / 2.0 / $::dbu)}
}
foreach link $sync_links {
  lassign $link before after between
  set distance [cell_distance $before $after]
  foreach cell $between {
    if {[cell_distance $cell $after] > $sync_reach} {
      fault [format "synchronizer stage %s is fed through %s, %.1f um from it, over %.0f um" \
        [$after getName] [$cell getName] [cell_distance $cell $after] $sync_reach]
    }
  }
  if {$distance > [lindex $sync_worst 0]} { set sync_worst [list $distance [$before getName] [$after getName]] }
  if {$distance > $sync_reach} {
    fault [format "synchronizer stage %s stands %.1f um from the stage before it, %s, over %.0f um" \
      [$after getName] $distance [$before getName] $sync_reach]
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spares are named spare_CLUSTER_*, and a cluster stands at the mean of its
# cells. Distances run between cell centres.
proc tied {net level} {
  if {$net eq "NULL"} { return 0 }
  set driver [net_driver $net]
  expr {$driver ne "" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]
        && [[$driver getMTerm] getName] eq $level}
}

# Fill and decap cells of a routed layout are left out of the cell area, so
# that the spare share is taken of the same cells as on the placed layout.
proc filler {master} {
  expr {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap|lpflow_decapkapwr)_\d+$} [$master getName]]}
}

set cell_area  0.0
set spare_area 0.0
set clusters   {}
set cluster_clocks {}
set spare_flops {}
set spare_gates {}
set registers  {}
set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  if {[filler $master]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set box [$inst getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  foreach unit $spare_units {
    if {[string first $unit. $name] == 0} { dict lappend unit_cells $unit $center }
  }
  if {![regexp {^spare_(\d+)_} $name -> cluster]} {
    if {[string match *__sdf* [$master getName]]} { lappend registers [list $name {*}$center [flop_clock $inst]] }
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  dict lappend clusters $cluster $center
  switch -glob [$master getName] {
    *__sdf*  {
      lappend spare_flops [list $name {*}$center [flop_clock $inst]]
      dict lappend cluster_clocks $cluster [flop_clock $inst]
    }
    *__conb* { continue }
    default  { lappend spare_gates [list $name {*}$center [regsub {^sky130_fd_sc_hd__} [$master getName] ""]] }
  }

  # Inputs tied, flops on a block clock and off the scan path
  if {[string match *__sdf* [$master getName]]} {
    if {![dict exists $clock_domains [flop_clock $inst]]} {
      fault "spare flop $name is clocked by '[flop_clock $inst]'"
    }
    if {[dict exists $used_spares $name]} continue
    foreach {pin level} {D LO SCD LO SCE LO RESET_B HI} {
      if {![tied [[$inst findITerm $pin] getNet] $level]} { fault "spare flop $name has $pin not tied to $level" }
    }
  } elseif {![dict exists $used_spares $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![tied [$iterm getNet] LO]} {
        fault "spare gate $name has [[$iterm getMTerm] getName] not tied low"
      }
    }
  }
}

# Used spares on nets of the design, where the list puts them
proc spare_tie {net} {
  set driver [net_driver $net]
  expr {[regexp {^spare_\d+_(low|high)$} [$net getName]] || ($driver ne ""
        && [regexp {^spare_\d+_} [[$driver getInst] getName]] && [string match *__conb_* [[[$driver getInst] getMaster] getName]])}
}
proc driven {net} {
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] in {INPUT INOUT}} { return 1 } }
  expr {[net_driver $net] ne ""}
}

dict for {name listed} $used_spares {
  lassign $listed listed_master listed_x listed_y listed_clock listed_chain
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "used spare $name is not in the design"
    continue
  }
  set master [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
  if {![regexp {^spare_\d+_} $name]} {
    fault "used spare $name is not a spare cell"
    continue
  }
  if {[string match conb_* $master]} {
    fault "used spare $name is a tie cell"
    continue
  }
  if {$master ne $listed_master} { fault "used spare $name is $master, listed as $listed_master" }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {abs($x - $listed_x) > 0.01 || abs($y - $listed_y) > 0.01} {
    fault [format "used spare %s stands at %.3f %.3f um, listed at %.3f %.3f um" $name $x $y $listed_x $listed_y]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "used spare $name has $pin unconnected"
    } elseif {[spare_tie $net]} {
      fault "used spare $name has $pin on the tie net [$net getName]"
    } elseif {![driven $net]} {
      fault "used spare $name has $pin on [$net getName], which nothing drives"
    }
  }
  set in_chains [expr {[dict exists $used_chains $name] ? [dict get $used_chains $name] : {}}]
  if {[string match sdf* $master]} {
    set clock [flop_clock $inst]
    if {$clock ne $listed_clock} { fault "used spare flop $name is clocked by '$clock', listed on $listed_clock" }
    if {[llength $in_chains] == 1 && $in_chains ne $listed_chain} {
      fault "used spare flop $name is in chain $in_chains, listed in chain $listed_chain"
    }
  } elseif {[llength $in_chains]} {
    fault "used spare gate $name is in [llength $in_chains] chains"
  }
}

set cluster_centers {}
dict for {cluster points} $clusters {
  set count [llength $points]
  set clocks [expr {[dict exists $cluster_clocks $cluster] ? [dict get $cluster_clocks $cluster] : {}}]
  lappend cluster_centers [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}] $clocks]
}

# Every register within reach of a cluster, and of a cluster with a flop of
# its own clock
set farthest {any 0.0 own 0.0}
set farthest_register {any "" own ""}
set beyond {any 0 own 0}
if {![llength $cluster_centers]} { fault "the block holds no spare cells" }
foreach register $registers {
  lassign $register name x y clock
  set nearest {any Inf own Inf}
  foreach center $cluster_centers {
    lassign $center center_x center_y clocks
    set distance [expr {hypot($center_x - $x, $center_y - $y)}]
    if {$distance < [dict get $nearest any]} { dict set nearest any $distance }
    if {$clock in $clocks && $distance < [dict get $nearest own]} { dict set nearest own $distance }
  }
  foreach kind {any own} {
    if {[dict get $nearest $kind] > $spare_reach} { dict incr beyond $kind }
    if {[dict get $nearest $kind] > [dict get $farthest $kind]} {
      dict set farthest $kind [dict get $nearest $kind]
      dict set farthest_register $kind $name
    }
  }
}
foreach kind {any own} text {"a spare cluster" "a spare cluster with a flop of their clock"} {
  if {[dict get $beyond $kind]} {
    set distance [dict get $farthest $kind]
    fault [format "registers over %.0f um from %s: %d of %d, the farthest %s %s" $spare_reach $text \
      [dict get $beyond $kind] [llength $registers] [dict get $farthest_register $kind] \
      [expr {$distance == Inf ? "with none at all" : [format "at %.1f um" $distance]}]]
  }
}

# Largest number of disjoint pairs among points within reach of each other
proc pair_count {points reach} {
  set most [expr {[llength $points] / 2}]
  if {!$most} { return 0 }
  set rest [lassign $points first]
  lassign $first x y
  set best 0
  for {set index 0} {$index < [llength $rest] && $best < $most} {incr index} {
    lassign [lindex $rest $index] other_x other_y
    if {hypot($x - $other_x, $y - $other_y) <= $reach} {
      set best [expr {max($best, 1 + [pair_count [lreplace $rest $index $index] $reach])}]
    }
  }
  if {$best < $most} { set best [expr {max($best, [pair_count $rest $reach])}] }
  return $best
}

# Flops and gates beside the fabric reset units
set beside {}
set free_beside {}
set pairs_beside {}
foreach unit $spare_units {
  if {![dict exists $unit_cells $unit]} {
    fault "the block holds no cell of $unit, so the spares beside it cannot be counted"
    continue
  }
  set points [dict get $unit_cells $unit]
  set unit_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set unit_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set counts {}
  foreach kind {flops gates} cells [list $spare_flops $spare_gates] {
    dict set counts $kind 0
    foreach cell $cells {
      if {hypot([lindex $cell 1] - $unit_x, [lindex $cell 2] - $unit_y) <= $spare_unit_reach} { dict incr counts $kind }
    }
  }
  lappend beside [format "%s %d flops %d gates" $unit [dict get $counts flops] [dict get $counts gates]]
  if {[dict get $counts flops] < $spare_unit_flops || [dict get $counts gates] < $spare_unit_gates} {
    fault [format "spares within %.0f um of %s: %d flops and %d gates, not %d and %d" $spare_unit_reach $unit \
      [dict get $counts flops] [dict get $counts gates] $spare_unit_flops $spare_unit_gates]
  }

  # Free spares, flops by clock and gates by cell
  set free_flops {}
  foreach clock [dict keys $clock_domains] { dict set free_flops $clock 0 }
  set free_gates {}
  set free_points {}
  foreach cell $spare_flops {
    lassign $cell name x y clock
    if {hypot($x - $unit_x, $y - $unit_y) > $spare_unit_reach} continue
    if {![dict exists $free_flops $clock]} { dict set free_flops $clock 0 }
    if {![dict exists $used_spares $name]} {
      dict incr free_flops $clock
      dict lappend free_points $clock [list $x $y]
    }
  }

  # Free pairs of one clock, for a two-stage synchronizer each
  set pairs {}
  foreach clock [dict keys $clock_domains] {
    set points [expr {[dict exists $free_points $clock] ? [dict get $free_points $clock] : {}}]
    dict set pairs $clock [pair_count $points $sync_reach]
    if {[dict get $pairs $clock] < $spare_unit_pairs} {
      fault [format "free spare flop pairs on %s beside %s: %d, not %d" $clock $unit [dict get $pairs $clock] $spare_unit_pairs]
    }
  }
  lappend pairs_beside [format "spares beside %s: free flop pairs within %.0f um, %s" $unit $sync_reach \
    [join [lmap {clock count} $pairs { string cat $count " on " $clock }] " and "]]
  foreach cell [lsort -index 3 $spare_gates] {
    lassign $cell name x y master
    if {hypot($x - $unit_x, $y - $unit_y) > $spare_unit_reach} continue
    if {![dict exists $free_gates $master]} { dict set free_gates $master 0 }
    if {![dict exists $used_spares $name]} { dict incr free_gates $master }
  }
  lappend free_beside [format "free spares within %.0f um of %s: %d flops (%s), %d gates (%s)" $spare_unit_reach $unit \
    [tcl::mathop::+ {*}[dict values $free_flops]] [join [lmap {clock count} $free_flops { string cat $clock " " $count }] ", "] \
    [tcl::mathop::+ {*}[dict values $free_gates]] [join [lmap {master count} $free_gates { string cat $master " " $count }] ", "]]
}

# Share of the cell area, taps and spares included, fill and decaps aside
set spare_share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
if {$spare_share > $spare_area_share} {
  fault [format "spares take %.2f %% of the cell area, over %.0f %%" [expr {100 * $spare_share}] [expr {100 * $spare_area_share}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach text $faults { puts "FAULT $text" }
puts [format "outline %.2f x %.2f um, aspect %.4f, starting utilization %.2f %%, chains %s" \
  $core_width $core_height $aspect [expr {100 * $utilization}] [lmap {chain members} $chains { llength $members }]]
puts [format "capture %d read data pins, farthest capture flop %.1f um" $capture_pins $capture_worst]
puts [format "synchronizers %d with %d flops, %d stage pairs, worst %.1f um%s, bound %.0f um" \
  [llength [lsort -unique [dict values $sync_of]]] [dict size $sync_of] [llength $sync_links] [lindex $sync_worst 0] \
  [expr {[lindex $sync_worst 1] ne "" ? " ([lindex $sync_worst 2] from [lindex $sync_worst 1])" : ""}] $sync_reach]
puts [format "spares %d clusters, %d flops, %d gates, %.0f of %.0f um2 (%.2f %%), farthest register %.1f um (%.1f um to a flop of its clock), within %.0f um: %s" \
  [dict size $clusters] [llength $spare_flops] [llength $spare_gates] $spare_area $cell_area [expr {100 * $spare_share}] \
  [dict get $farthest any] [dict get $farthest own] $spare_unit_reach [join $beside ", "]]
foreach line $pairs_beside { puts $line }
if {$eco} {
  set used_flops [llength [lmap {name listed} $used_spares { expr {[string match sdf* [lindex $listed 0]] ? $name : [continue]} }]]
  puts [format "used spares %d, %d flops and %d gates, chains %s with them, %s without" [dict size $used_spares] $used_flops \
    [expr {[dict size $used_spares] - $used_flops}] [lmap {chain members} $chains { llength $members }] $free_lengths]
  foreach line $free_beside { puts $line }
}
if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAILED: [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
