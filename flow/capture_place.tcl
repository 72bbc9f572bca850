# ----------------------------------------------------------------------------
# capture_place.tcl  Macro data registers beside their pins
# ----------------------------------------------------------------------------
set ::capture_halo_um 2.0

# Capture cells of a pin: its loads, and the flops behind any gate there
proc capture_cells {iterm} {
  set members {}
  if {[$iterm getNet] eq "NULL"} { return $members }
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
  return $members
}

# Write cells of a pin: its flop, through buffers, and a gate that drives
# only that flop's D pin
proc write_cells {iterm} {
  set members {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    if {[string match *__sdf* [[$driver getMaster] getName]]} {
      dict set members [$driver getName] $driver
      set d_net [[$driver findITerm D] getNet]
      if {$d_net ne "NULL" && [llength [$d_net getITerms]] == 2} {
        foreach other [$d_net getITerms] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] eq "CORE"} {
            dict set members [[$other getInst] getName] [$other getInst]
          }
        }
      }
      break
    }
    if {![regexp {__(clk)?buf(buf)?_\d+$} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $members
}

# Places as {inst x y}: read data in the two rows next to the edge, write
# data in the three beyond, one pin to each row in turn
proc capture_slots {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set row   [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set halo  [expr {round($::capture_halo_um * $dbu)}]
  set slots {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    foreach {bus cells first_row rows} {dout0 capture_cells 0 2 dout1 capture_cells 0 2 din0 write_cells 2 3} {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {![string match "${bus}\\\[*" [[$iterm getMTerm] getName]]} continue
        set pin_box [$iterm getBBox]
        lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm]
        set upward [expr {[$pin_box yMax] >= [$box yMax]}]
      }
      if {![llength $pins]} continue
      # Rows counted outwards from the macro edge
      if {$upward} {
        set edge [expr {[$box yMax] + $halo}]
        set first [expr {[$core yMin] + int(ceil(($edge - [$core yMin]) / double($row_height))) * $row_height}]
        set step $row_height
      } else {
        set edge [expr {[$box yMin] - $halo}]
        set first [expr {[$core yMin] + int(floor(($edge - [$core yMin]) / double($row_height))) * $row_height - $row_height}]
        set step [expr {-$row_height}]
      }
      set index 0
      foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x iterm
        set members [dict values [$cells $iterm]]
        if {![llength $members]} continue
        # Flops first, then the gates, centred on the pin
        set flops {}
        set gates {}
        foreach member $members {
          if {[string match *__sdf* [[$member getMaster] getName]]} { lappend flops $member } else { lappend gates $member }
        }
        set members [concat $flops $gates]
        set width 0
        foreach member $members { incr width [[$member getMaster] getWidth] }
        set left [expr {$x - $width / 2}]
        set left [expr {[$core xMin] + int(round(($left - [$core xMin]) / double($site_width))) * $site_width}]
        set y [expr {$first + ($first_row + $index % $rows) * $step}]
        foreach member $members {
          lappend slots [list $member $left $y]
          incr left [[$member getMaster] getWidth]
        }
        incr index
      }
    }
  }
  return $slots
}

# The cells set are listed in the results folder, so that the release after
# global placement, in a session of its own, takes exactly those.
proc capture_place {status} {
  set names {}
  foreach slot [capture_slots] {
    lassign $slot inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    lappend names [$inst getName]
  }
  set stream [open [file join $::env(RESULTS_DIR) capture_cells.txt] w]
  puts $stream [join $names \n]
  close $stream
  utl::info FLW 946 "[llength $names] read data capture and write data cells set beside their macro pins, $status."
}

proc capture_release {} {
  set block [ord::get_db_block]
  set stream [open [file join $::env(RESULTS_DIR) capture_cells.txt]]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set listed {}
  foreach name $names {
    if {[dict exists $listed $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "FIRM"} {
      utl::error FLW 948 "Capture cell $name is gone or no longer FIRM before legalization."
    }
    $inst setPlacementStatus PLACED
    dict set listed $name 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "FIRM"} {
      utl::error FLW 948 "Cell [$inst getName] is FIRM before legalization but was not set by the capture step."
    }
  }
  utl::info FLW 947 "[dict size $listed] read data capture and write data cells released to legalization."
}
