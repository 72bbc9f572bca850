# ----------------------------------------------------------------------------
# spare_route.tcl  Routing of an ECO's changed nets alone
# ----------------------------------------------------------------------------
# A scratch session read from the DEF, in which every net but the changed
# ones is held as special wiring. The router then cannot move a neighbour or
# a clock trunk, and the changed nets keep to the layers given. Metal fill
# stays, and the router keeps its spacing from it.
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
utl::info FLW 970 "Spare ECO: [llength $held] nets held as special wiring, [dict size $changed] nets to route."

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_layers [split $::env(ROUTE_LAYERS) -]
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers end] \
  -output_drc $::env(REPORT_PREFIX)_drc.rpt -verbose 1

set unrouted {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { utl::error FLW 972 "Spare ECO: nets left unrouted: $unrouted" }

if {[file size $::env(REPORT_PREFIX)_drc.rpt] > 0} {
  utl::error FLW 974 "Spare ECO: the router left violations, see $::env(REPORT_PREFIX)_drc.rpt."
}

# The ECO adds no diode, so an antenna violation stops it here
check_antennas -report_file $::env(REPORT_PREFIX)_antenna.rpt
if {[file size $::env(REPORT_PREFIX)_antenna.rpt] > 0} {
  utl::error FLW 975 "Spare ECO: antenna violations on the changed nets, see $::env(REPORT_PREFIX)_antenna.rpt."
}

# The DEF carries the changed nets' wiring. The held nets go
# out without wires, since the ECO's DEF keeps their wiring as it was.
foreach net $held {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}
write_def $::env(OUTPUT_DEF)
