# ----------------------------------------------------------------------------
# pins.tcl  Pins at the places of release 2.2
# ----------------------------------------------------------------------------
# The block is a drop-in for release 2.2, so every signal pin takes the
# layer, place and size that its hand-off gave it (flow/pin_table_release22.tsv).

set table [open $::env(REPO_DIR)/flow/pin_table_release22.tsv]
set pins 0
foreach line [split [read $table] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "pin" || [lindex $fields 3] ne "SIGNAL"} continue
  lassign $fields record name direction use layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr pins
}
close $table

set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
if {$pins != $ports} {
  utl::error FLW 903 "The pin table places $pins pins of $ports signal ports."
}
