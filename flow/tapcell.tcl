# ----------------------------------------------------------------------------
# tapcell.tcl  Row cuts and well taps
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rows under hard blockages
# ----------------------------------------------------------------------------
# The edge channels and the P0 and end channel mouths hold no cells, so their
# rows are cut away before the taps go in. A site that a blockage covers in
# part goes too, since the placer cannot use it either.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] }
}

set rows_before [llength [$block getRows]]
set cut_sites 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set site  [$row getSite]
  set pitch [$row getSpacing]
  set first [$box xMin]
  set count [$row getSiteCount]

  # Site ranges under a blockage, as [from, to)
  set spans {}
  foreach area $blocked {
    if {[$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} continue
    if {[$area xMax] <= [$box xMin] || [$area xMin] >= [$box xMax]} continue
    set from [expr {max(0, ([$area xMin] - $first) / $pitch)}]
    set to   [expr {min($count, ([$area xMax] - $first + $pitch - 1) / $pitch)}]
    lappend spans [list $from $to]
  }
  if {![llength $spans]} continue

  # Free pieces between the spans
  set pieces {}
  set start 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $start} { lappend pieces [list $start $from] }
    set start [expr {max($start, $to)}]
  }
  if {$start < $count} { lappend pieces [list $start $count] }

  set name   [$row getName]
  set orient [$row getOrient]
  set kept 0
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece from to
    odb::dbRow_create $block ${name}_$index $site [expr {$first + $from * $pitch}] [$box yMin] \
      $orient HORIZONTAL [expr {$to - $from}] $pitch
    incr kept [expr {$to - $from}]
    incr index
  }
  incr cut_sites [expr {$count - $kept}]
}
utl::info FLW 942 "Cut $cut_sites sites under hard blockages, $rows_before rows before, [llength [$block getRows]] after."

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Taps stand 14 um apart, inside the 15 um that each cell may lie from one.
set tap_distance 14
tapcell \
  -distance       $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x   2 \
  -halo_width_y   2

# ----------------------------------------------------------------------------
# Rows without a tap
# ----------------------------------------------------------------------------
# The tap step can leave a row piece under 14 um beside a macro without a
# tap. Such pieces are removed, since a cell there could lie too far from a
# tap, and a longer row without a tap stops the flow.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed 0
set removed_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach tap [dict get $tapped [$box yMin]] {
      lassign $tap x1 x2
      if {$x1 >= [$box xMin] && $x2 <= [$box xMax]} { set has_tap 1; break }
    }
  }
  if {$has_tap} continue
  if {[$box dx] >= $tap_distance * $dbu} {
    utl::error FLW 943 "Row [$row getName] of [expr {[$box dx] / double($dbu)}] um holds no tap."
  }
  incr removed_sites [$row getSiteCount]
  odb::dbRow_destroy $row
  incr removed
}
utl::info FLW 944 "Removed $removed short rows without a tap ($removed_sites sites), [llength [$block getRows]] rows left."
