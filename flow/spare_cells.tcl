# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare cell clusters for metal-only fixes
# ----------------------------------------------------------------------------
# Runs after global placement, once the scan chains are stitched, so that
# the stitching never sees the spare flops and legalization places the
# spares with everything else.

# The read data capture cells, held through global placement, are handed
# to legalization with the rest (flow/capture_place.tcl).
source $::env(REPO_DIR)/flow/capture_place.tcl
capture_release

# Synchronizer stages are set together before the spares (flow/sync_place.tcl).
source $::env(REPO_DIR)/flow/sync_place.tcl
sync_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster contents and spacing
# ----------------------------------------------------------------------------
# Gates of one set, by kit cell and count. A grid cluster holds one set and
# one flop. The clusters beside the fabric reset units hold two sets and four
# flops of each clock, stacked in pairs of one clock. The fix of finding H1
# needs a core flag and a two-stage synchronizer into the fabric domain
# (Saentis-ADB design review, section 1.4), and each pair can make such a
# synchronizer into either domain.
set gate_set      {nand2_1 1 nor2_1 1 and2_1 1 or2_1 1 xor2_1 1 mux2_1 1 inv_2 2 buf_2 1}
set flop_cell     sdfrtp_1
set unit_pairs    2
set tie_cell      conb_1
set units         {u_ingress_control u_response_control}
set grid_pitch_um 200.0
set reach_um      135.0
set row_width_um  20.0

# The floorplan check holds every register to 150 um of a cluster centre.
# Sites are chosen to 135 um, since legalization moves the cells of a
# cluster by a few microns and its centre with them.

# ----------------------------------------------------------------------------
# Registers by domain
# ----------------------------------------------------------------------------
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
    }
  }
  return ""
}

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domain_of_port {core_clk core fabric_clk fabric}
set registers {}
set unit_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach unit $units {
    if {[string first $unit. $name] == 0} { dict lappend unit_cells $unit [cell_center $inst] }
  }
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm CLK_N] }
  set port [clock_port [$clock_pin getNet]]
  if {![dict exists $domain_of_port $port]} {
    utl::error FLW 941 "Register $name is clocked from '$port', no block clock."
  }
  lappend registers {*}[cell_center $inst] [dict get $domain_of_port $port]
}
foreach unit $units {
  if {![dict exists $unit_cells $unit]} { utl::error FLW 942 "No cell of $unit in the design." }
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# Each site is a register's place, so that it lies in the rows and away
# from the banks. A unit's cluster stands at the register nearest to the
# centroid of the unit's cells.
proc nearest_register {registers x y} {
  set best ""
  set best_distance Inf
  foreach {register_x register_y domain} $registers {
    set distance [expr {hypot($register_x - $x, $register_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $register_x $register_y]
    }
  }
  list {*}$best $best_distance
}

# Sites are {x y kind flop_domains}. The units' clusters are sited in this
# placement, so that they follow the units. SPARE_SITES names the sites of
# the layout before, written by scripts/spare_sites.py, so that a new layout
# revision keeps its grid spares; its unit sites are left aside. The filling
# below adds clusters where registers have moved out of reach.
set reach [expr {$reach_um * $dbu}]
set sites {}
foreach unit $units {
  set points [dict get $unit_cells $unit]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  lappend sites [list {*}[lrange [nearest_register $registers $x $y] 0 1] unit \
    [concat [lrepeat [expr {2 * $unit_pairs}] core] [lrepeat [expr {2 * $unit_pairs}] fabric]]]
}

if {[info exists ::env(SPARE_SITES)] && $::env(SPARE_SITES) ne ""} {
  set listed 0
  set stream [open $::env(SPARE_SITES)]
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match cluster* $line] || [string trim $line] eq ""} continue
    lassign [split $line "\t"] cluster x_um y_um kind flops
    if {$kind ni {unit grid} || ![string is double -strict $x_um] || ![string is double -strict $y_um]} {
      utl::error FLW 945 "Unreadable line in $::env(SPARE_SITES): $line"
    }
    incr listed
    if {$kind eq "grid"} {
      lappend sites [list [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}] $kind [split $flops ,]]
    }
  }
  close $stream
  if {!$listed} { utl::error FLW 945 "$::env(SPARE_SITES) holds no site." }
} else {
  # A grid over the core, each point moved to its nearest register and
  # dropped where none lies within half a pitch. The flop takes the clock of
  # most registers within reach.
  set pitch [expr {$grid_pitch_um * $dbu}]
  set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / $pitch))}]
  set rows    [expr {int(ceil(([$core yMax] - [$core yMin]) / $pitch))}]
  set step_x  [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set step_y  [expr {([$core yMax] - [$core yMin]) / double($rows)}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
      set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
      lassign [nearest_register $registers $x $y] site_x site_y distance
      if {$distance > $pitch / 2} continue
      set votes {core 0 fabric 0}
      foreach {register_x register_y domain} $registers {
        if {hypot($site_x - $register_x, $site_y - $register_y) <= $reach} { dict incr votes $domain }
      }
      lappend sites [list $site_x $site_y grid [expr {[dict get $votes fabric] > [dict get $votes core] ? "fabric" : "core"}]]
    }
  }
}

# A register still beyond reach of every cluster with a flop of its clock
# gets a cluster of that clock at the farthest such register, one at a time.
proc site_distances {points sites domain} {
  set own [lsearch -all -inline -index 3 $sites *$domain*]
  lmap {x y} $points {
    set nearest Inf
    foreach site $own {
      set nearest [expr {min($nearest, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
    }
    set nearest
  }
}

set farthest {}
foreach domain {core fabric} {
  set points {}
  foreach {x y register_domain} $registers {
    if {$register_domain eq $domain} { lappend points $x $y }
  }
  set distances [site_distances $points $sites $domain]
  while {[tcl::mathfunc::max {*}$distances] > $reach} {
    set index [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]
    lappend sites [list {*}[lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] fill $domain]
    set distances [site_distances $points $sites $domain]
  }
  dict set farthest $domain [tcl::mathfunc::max {*}$distances]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# A cluster is laid out in rows of about 20 um around its site, flops
# first. Where a cluster holds more than one flop, its flops stand in
# columns of two of one clock in adjacent rows (flow/sync_place.tcl) below
# the rows of gates. The tie cell drives every input, low but for the flops'
# resets.
# Gates and ties are kept from repair. The flops are not, because the core
# tree moves every flop's clock pin onto a leaf, which a dont_touch flop
# refuses.
set clock_nets [dict create core [[$block findBTerm core_clk] getNet] fabric [[$block findBTerm fabric_clk] getNet]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set made {flop 0 gate 0 tie 0}
set area 0.0

set index 0
foreach site $sites {
  lassign $site site_x site_y kind flop_domains
  set stem spare_$index
  set sets [expr {$kind eq "unit" ? 2 : 1}]

  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$tie_cell] ${stem}_tie]
  set low  [odb::dbNet_create $block ${stem}_low]
  set high [odb::dbNet_create $block ${stem}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  $tie setDoNotTouch 1
  dict incr made tie

  set cells {}
  set flop_index 0
  foreach domain $flop_domains {
    set flop [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$flop_cell] ${stem}_flop_$flop_index]
    [$flop findITerm CLK] connect [dict get $clock_nets $domain]
    foreach pin {D SCD SCE} { [$flop findITerm $pin] connect $low }
    [$flop findITerm RESET_B] connect $high
    lappend cells $flop
    dict incr made flop
    incr flop_index
  }

  set gate_index {}
  for {set copy 0} {$copy < $sets} {incr copy} {
    foreach {cell count} $gate_set {
      set family [regsub {_\d+$} $cell ""]
      for {set number 0} {$number < $count} {incr number} {
        dict incr gate_index $family
        set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] \
          ${stem}_${family}_[expr {[dict get $gate_index $family] - 1}]]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $gate setDoNotTouch 1
        lappend cells $gate
        dict incr made gate
      }
    }
  }
  lappend cells $tie
  foreach cell $cells {
    set area [expr {$area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight] / double($dbu * $dbu)}]
  }

  set flops [lrange $cells 0 [expr {[llength $flop_domains] - 1}]]
  set paired [expr {[llength $flops] > 1}]
  if {$paired} { set cells [lrange $cells [llength $flops] end] }
  set width 0
  foreach cell $cells { incr width [[$cell getMaster] getWidth] }
  set rows_used [expr {max(1, int(ceil($width / ($row_width_um * $dbu))))}]
  set line_width [expr {$width / $rows_used}]
  set y [expr {$site_y - ($rows_used + 2 * $paired) * $row_height / 2}]

  if {$paired} {
    set columns {}
    set column {}
    foreach flop $flops domain $flop_domains {
      if {[llength $column] == 2 || ([llength $column] && $domain ne $column_domain)} {
        lappend columns $column
        set column {}
      }
      lappend column $flop
      set column_domain $domain
    }
    lappend columns $column
    place_columns $columns $site_x [expr {$y + $row_height}]
    set y [tcl::mathfunc::max {*}[lmap flop $flops { [$flop getBBox] yMax }]]
  }

  set x [expr {$site_x - $line_width / 2}]
  foreach cell $cells {
    if {$x >= $site_x + $line_width / 2} {
      set x [expr {$site_x - $line_width / 2}]
      incr y $row_height
    }
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  incr index
}
columns_record

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set counts {unit 0 grid 0 fill 0}
foreach site $sites { dict incr counts [lindex $site 2] }
utl::info FLW 943 [format "%d spare clusters (%d beside the units, %d on the grid, %d filled in): %d flops, %d gates, %d ties, %.0f um2." \
  [llength $sites] [dict get $counts unit] [dict get $counts grid] [dict get $counts fill] \
  [dict get $made flop] [dict get $made gate] [dict get $made tie] $area]
utl::info FLW 944 [format "Every register lies within %.1f um (core_clk) or %.1f um (fabric_clk) of a cluster with a flop of its clock." \
  [expr {[dict get $farthest core] / double($dbu)}] [expr {[dict get $farthest fabric] / double($dbu)}]]
