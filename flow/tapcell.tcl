# ----------------------------------------------------------------------------
# tapcell.tcl  Row cuts and well taps
# ----------------------------------------------------------------------------
# Taps stand 14 um apart, inside the 15 um that each cell may lie from one.
tapcell \
  -distance       14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x   2 \
  -halo_width_y   2

# The mouths under hard blockages hold no cells, so they need no taps, and a
# fixed cell there would make the placement illegal.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
utl::info FLW 941 "Removed $removed taps from the open channel mouths."
