# ----------------------------------------------------------------------------
# macro_place.tcl  Bank placement, channel blockages and capture bands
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

# ----------------------------------------------------------------------------
# Read data capture next to the pins
# ----------------------------------------------------------------------------
# The read data pins drive at most 27.6 fF, so the flops that capture them,
# with the enable multiplexers before them, are held in a band along the
# bank edge that carries the pins: in a P1 gap for port 1, and in a P0 gap
# or end channel for port 0. Each band takes at most half of its gap.
set halo       2.0
set band_depth 24.0
set row_height 2.72
set margin     10.0

# The space from a macro edge to the next macro or the core edge, upwards or
# downwards, across the macro's width.
proc free_space {block dbu box upward core} {
  set space [expr {$upward ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set other [$inst getBBox]
    if {[$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} continue
    set gap [expr {$upward ? [$other yMin] - [$box yMax] : [$box yMin] - [$other yMax]}]
    if {$gap >= 0 && $gap < $space} { set space $gap }
  }
  expr {$space / double($dbu)}
}

dict for {index inst} $banks {
  set box [$inst getBBox]
  foreach port {0 1} {
    set pins {}
    set xs {}
    foreach iterm [$inst getITerms] {
      if {![string match "dout${port}\\\[*" [[$iterm getMTerm] getName]]} continue
      lappend pins $iterm
      set pin_box [$iterm getBBox]
      lappend xs [$pin_box xMin] [$pin_box xMax]
      set upward [expr {[$pin_box yMax] >= [$box yMax]}]
    }

    # Capture cells: the loads of the pins, and the flops behind any gate there
    set members {}
    foreach iterm $pins {
      if {[$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        dict set members [$cell getName] $cell
        if {[string match *__sdf* [[$cell getMaster] getName]]} continue
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach next [[$output getNet] getITerms] {
            if {[$next isInputSignal] && [string match *__sdf* [[[$next getInst] getMaster] getName]]} {
              dict set members [[$next getInst] getName] [$next getInst]
            }
          }
        }
      }
    }
    if {![dict size $members]} continue

    set depth [expr {min($band_depth, [free_space $block $dbu $box $upward $core] / 2.0 - $halo)}]
    set x1 [expr {[tcl::mathfunc::min {*}$xs] / $dbu - $margin}]
    set x2 [expr {[tcl::mathfunc::max {*}$xs] / $dbu + $margin}]
    if {$upward} {
      set y1 [expr {[$box yMax] / $dbu + $halo}]
      set y2 [expr {$y1 + $depth}]
    } else {
      set y2 [expr {[$box yMin] / $dbu - $halo}]
      set y1 [expr {$y2 - $depth}]
    }
    set region [odb::dbRegion_create $block "bank${index}_port${port}_capture"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region "bank${index}_port${port}_capture"]
    foreach cell [dict values $members] { $group addInst $cell }
    puts [format "bank %d port %d  %3d capture cells in %.1f %.1f %.1f %.1f" \
      $index $port [dict size $members] $x1 $y1 $x2 $y2]
  }
}
