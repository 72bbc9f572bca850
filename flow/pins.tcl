# ----------------------------------------------------------------------------
# pins.tcl  Pins at the places of release 2.2
# ----------------------------------------------------------------------------
# The block is a drop-in for release 2.2, so every signal pin gets the layer
# and rectangle that its hand-off gave it (flow/pin_table_release22.tsv).
# The rectangles are drawn as they stand: a pin 0.485 um long has no centre
# on the database grid, so placing it by its centre would move an edge off
# the manufacturing grid.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set table [open $::env(REPO_DIR)/flow/pin_table_release22.tsv]
set pins 0
foreach line [split [read $table] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "pin" || [lindex $fields 3] ne "SIGNAL"} continue
  lassign $fields record name direction use layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 904 "The pin table names $name, which the block lacks." }
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus FIRM
  incr pins
}
close $table

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
if {$pins != $ports} {
  utl::error FLW 903 "The pin table places $pins pins of $ports signal ports."
}
