# ----------------------------------------------------------------------------
# eco2_route.tcl  ECO 2 routing of the changed nets alone
# ----------------------------------------------------------------------------
# A scratch session read from the DEF, in which every net but the changed
# ones is held as special wiring. The router then cannot move a neighbour or
# a clock trunk, and the changed nets keep to the layers given.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set changed {}
set stream [open $::env(CHANGED_NETS)]
while {[gets $stream name] >= 0} {
  if {$name ne ""} { dict set changed $name 1 }
}
close $stream

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
utl::info FLW 970 "ECO 2: [llength $held] nets held as special wiring, [dict size $changed] nets to route."

# ----------------------------------------------------------------------------
# Fill in the way
# ----------------------------------------------------------------------------
# Metal fill on the routing layers is taken out over each changed net's pins,
# with a margin, and put back after routing where no new wire comes near.
set route_layers [split $::env(ROUTE_LAYERS) -]
set margin       [expr {round($::env(FILL_MARGIN_UM) * $dbu)}]
set regions {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 4} continue
  lappend regions [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

set layer_names {}
set first [lsearch -exact [lmap layer [[ord::get_db_tech] getLayers] { $layer getName }] [lindex $route_layers 0]]
set last  [lsearch -exact [lmap layer [[ord::get_db_tech] getLayers] { $layer getName }] [lindex $route_layers end]]
foreach layer [lrange [[ord::get_db_tech] getLayers] $first $last] {
  if {[$layer getType] eq "ROUTING"} { lappend layer_names [$layer getName] }
}

set removed {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer ni $layer_names} continue
  set box [$fill getRect]
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend removed [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbFill_destroy $fill
      break
    }
  }
}
utl::info FLW 971 "ECO 2: [llength $removed] fill shapes taken out on $layer_names."

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers end] \
  -output_drc $::env(REPORT_PREFIX)_drc.rpt -verbose 1

set unrouted {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { utl::error FLW 972 "ECO 2: nets left unrouted: $unrouted" }

# ----------------------------------------------------------------------------
# Fill back
# ----------------------------------------------------------------------------
# A fill shape comes back unless a new wire or via on its layer lies within
# the layer's spacing of it.
set wires {}
dict for {name flag} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set boxes {}
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        lassign [$shape getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq "NULL"} continue
          dict lappend wires [[$via_box getTechLayer] getName] [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      } else {
        foreach via_box [[$shape getVia] getBoxes] {
          if {[$via_box getTechLayer] eq "NULL"} continue
          lassign [$shape getViaXY] x y
          dict lappend wires [[$via_box getTechLayer] getName] [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    } else {
      dict lappend wires [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

set kept 0
set stream [open $::env(OUTPUT_FILLS) w]
foreach entry $removed {
  lassign $entry layer x0 y0 x1 y1
  set spacing [expr {[[[ord::get_db_tech] findLayer $layer] getSpacing] + round(0.05 * $dbu)}]
  set clear 1
  if {[dict exists $wires $layer]} {
    foreach box [dict get $wires $layer] {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 + $spacing > $x0 && $bx0 - $spacing < $x1 && $by1 + $spacing > $y0 && $by0 - $spacing < $y1} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    odb::dbFill_create $block 0 0 [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    incr kept
  } else {
    puts $stream [join $entry "\t"]
  }
}
close $stream
utl::info FLW 973 "ECO 2: $kept fill shapes put back, [expr {[llength $removed] - $kept}] left out."

check_antennas -report_file $::env(REPORT_PREFIX)_antenna.rpt

# The DEF carries the changed nets' wiring and the fill. The held nets go
# out without wires, since the ECO's DEF keeps their wiring as it was.
foreach net $held {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}
write_def $::env(OUTPUT_DEF)
