# ----------------------------------------------------------------------------
# macro_place.tcl  Bank placement and channel blockages
# ----------------------------------------------------------------------------
source $::env(REPO_DIR)/flow/plan.tcl

# ----------------------------------------------------------------------------
# Banks by index
# ----------------------------------------------------------------------------
# The bank index is the number that follows "bank" in the instance path.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {![regexp -nocase {bank\D*?(\d+)} [$inst getName] -> index]} {
    utl::error FLW 901 "Macro [$inst getName] carries no bank index in its name."
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 902 "Expected banks 0 to 7, found [lsort -integer [dict keys $banks]]."
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
dict for {index inst} $banks {
  set site [lindex $bank_sites $index]
  lassign [dict get $sites $site] x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "bank %d  %-3s  %-4s  %9.3f %9.3f  %s" $index $site $orient $x $y [$inst getName]]
}

# ----------------------------------------------------------------------------
# Blockages at the channel mouths
# ----------------------------------------------------------------------------
# The first 80 um of each gap and end channel next to the spine is kept from
# the placer. P1 gap mouths get soft blockages, so that the placer leaves
# them to the read data wires. P0 gap and end channel mouths are kept open
# by hard blockages, since addr1[8:7] leave the banks there, 66 um from the
# spine-side corner.
proc add_blockage {block dbu soft x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} { $blockage setSoft }
}

set west_mouth [list [expr {$west_right - $mouth_depth}] $west_right]
set east_mouth [list $east_left [expr {$east_left + $mouth_depth}]]
set mouths [list \
  0 [list $core_bottom [lindex $macro_bottoms 0]] \
  1 $p1_low \
  0 $p0 \
  1 $p1_high \
  0 [list [lindex $macro_tops 3] $core_top]]
foreach {soft gap} $mouths {
  lassign $gap y1 y2
  foreach mouth [list $west_mouth $east_mouth] {
    lassign $mouth x1 x2
    add_blockage $block $dbu $soft $x1 $y1 $x2 $y2
  }
}

# ----------------------------------------------------------------------------
# Edge channels
# ----------------------------------------------------------------------------
# The 40 um channels between the columns and the core edges hold no cells.
# Repair placed buffer chains of the host bus there, which ran from bank to
# bank along the channel and overflowed its vertical tracks.
add_blockage $block $dbu 0 $core_left $core_bottom $west_left $core_top
add_blockage $block $dbu 0 $east_right $core_bottom $core_right $core_top
