# ----------------------------------------------------------------------------
# sync_place.tcl  Synchronizer stages and spare pairs held together
# ----------------------------------------------------------------------------

# Stages of each synchronizer instance (u_sync_* and u_reset_sync_* in the
# names that synthesis keeps), as chains from the first stage to the last.
# A stage follows another of its instance whose Q reaches its D directly or
# through the buffers and inverters that repair puts in, four at most.
proc sync_chains {} {
  set block [ord::get_db_block]
  set instance_of {}
  foreach inst [$block getInsts] {
    if {![regexp {__(s|e|se)?df} [[$inst getMaster] getName]]} continue
    set path [split [$inst getName] .]
    set level [lsearch -all -regexp $path {^u_(reset_)?sync_}]
    if {[llength $level]} { dict set instance_of $inst [join [lrange $path 0 [lindex $level end]] .] }
  }

  set next {}
  set previous {}
  dict for {inst name} $instance_of {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      if {[dict exists $instance_of $driver]} {
        if {[dict get $instance_of $driver] eq $name} {
          dict set next $driver $inst
          dict set previous $inst $driver
        }
        break
      }
      if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }

  set chains {}
  dict for {inst name} $instance_of {
    if {[dict exists $previous $inst] || ![dict exists $next $inst]} continue
    set chain [list $inst]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    dict lappend chains $name $chain
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Cells set by place_columns, with the span that each holds: {x1 x2 y}
set ::columns_set {}

proc column_fits {x width rows segments obstacles} {
  foreach row_y $rows {
    if {![dict exists $segments $row_y]} { return 0 }
    set inside 0
    foreach segment [dict get $segments $row_y] {
      if {$x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1]} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {![dict exists $obstacles $row_y]} continue
    foreach span [dict get $obstacles $row_y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return 0 }
    }
  }
  return 1
}

# Widest master of a cell's family (sdfrtp_1, _2, _4)
proc widest_width {master} {
  set stem [regsub {_\d+$} [$master getName] ""]
  set width [$master getWidth]
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${stem}_\\d+\$" [$other getName]]} { set width [expr {max($width, [$other getWidth])}] }
    }
  }
  return $width
}

# Columns of cells centred on x y, each column stacked upwards in adjacent
# rows and the columns side by side. A column takes sites that no tap, macro
# or earlier column holds in any of its rows, as wide as the widest drive of
# its cells where that fits between the taps, so that repair can size them
# in place. Cells that overlap the columns are pushed out sideways. The
# columns are locked until detailed placement is done (columns_release),
# since its improvement pass moves a cell by up to 5 row heights.
proc place_columns {columns x y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }

  set widths {}
  set height 0
  foreach column $columns {
    set widest 0
    set width 0
    foreach cell $column {
      set widest [expr {max($widest, [widest_width [$cell getMaster]])}]
      set width  [expr {max($width, [[$cell getMaster] getWidth])}]
    }
    lappend widths [lsort -unique -integer -decreasing [lmap value [list $widest $width] {
      expr {int(ceil($value / double($site_width))) * $site_width}
    }]]
    set height [expr {max($height, [llength $column])}]
  }
  set lowest  [tcl::mathfunc::min {*}[dict keys $segments]]
  set highest [tcl::mathfunc::max {*}[dict keys $segments]]
  set bottom [expr {$lowest + int(round(($y - $height * $row_height / 2.0 - $lowest) / $row_height)) * $row_height}]
  set bottom [expr {min(max($bottom, $lowest), $highest - ($height - 1) * $row_height)}]
  set top    [expr {$bottom + $height * $row_height}]
  set rows {}
  for {set row_y $bottom} {$row_y < $top} {incr row_y $row_height} { lappend rows $row_y }

  # Fixed cells and earlier columns in these rows
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [dict exists $::columns_set $inst]} continue
    set box [$inst getBBox]
    foreach row_y $rows {
      if {[$box yMin] < $row_y + $row_height && [$box yMax] > $row_y} {
        dict lappend obstacles $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {inst span} $::columns_set {
    lassign $span x1 x2 row_y
    if {$row_y in $rows} { dict lappend obstacles $row_y [list $x1 $x2] }
  }

  set start [expr {$x - [tcl::mathop::+ {*}[lmap width $widths { lindex $width 0 }]] / 2}]
  set start [expr {[$core xMin] + int(round(($start - [$core xMin]) / double($site_width))) * $site_width}]
  set left  ""
  set right $start
  foreach column $columns choices $widths {
    set column_rows [lrange $rows 0 [expr {[llength $column] - 1}]]
    set found ""
    foreach width $choices {
      for {set step 0} {$step < 400 && $found eq ""} {incr step} {
        foreach offset [expr {$left eq "" && $step ? [list $step -$step] : [list $step]}] {
          set candidate [expr {$right + $offset * $site_width}]
          if {$found eq "" && [column_fits $candidate $width $column_rows $segments $obstacles]} {
            set found $candidate
          }
        }
      }
      if {$found ne ""} break
    }
    set status LOCKED
    if {$found eq ""} {
      utl::warn FLW 953 "No free sites for the column of [[lindex $column 0] getName]; legalization places it."
      set found $right
      set status PLACED
    }
    if {$left eq ""} { set left $found }
    foreach cell $column row_y $column_rows {
      foreach segment [expr {[dict exists $segments $row_y] ? [dict get $segments $row_y] : {}}] {
        if {$found >= [lindex $segment 0] && $found < [lindex $segment 1]} { $cell setOrient [lindex $segment 2] }
      }
      $cell setLocation $found $row_y
      $cell setPlacementStatus $status
      dict set ::columns_set $cell [list $found [expr {$found + $width}] $row_y]
    }
    set right [expr {$found + $width}]
  }

  foreach inst [$block getInsts] {
    if {[dict exists $::columns_set $inst] || [$inst getPlacementStatus] ne "PLACED"
        || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
    if {[$box xMin] + [$box xMax] < $left + $right} {
      $inst setLocation [expr {$left - [$box dx]}] [$box yMin]
    } else {
      $inst setLocation $right [$box yMin]
    }
  }
}

# The locked cells are listed in the results folder, so that the release
# after detailed placement, in a session of its own, takes exactly those.
proc columns_record {} {
  set names [lmap inst [dict keys $::columns_set] {
    expr {[$inst getPlacementStatus] eq "LOCKED" ? [$inst getName] : [continue]}
  }]
  set stream [open [file join $::env(RESULTS_DIR) column_cells.txt] w]
  puts $stream [join $names \n]
  close $stream
  utl::info FLW 954 "[llength $names] synchronizer and spare pair cells locked until detailed placement is done."
}

proc columns_release {} {
  set block [ord::get_db_block]
  set stream [open [file join $::env(RESULTS_DIR) column_cells.txt]]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set listed {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "LOCKED"} {
      utl::error FLW 955 "Column cell $name is gone or no longer LOCKED after detailed placement."
    }
    $inst setPlacementStatus PLACED
    dict set listed $name 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "LOCKED"} {
      utl::error FLW 955 "Cell [$inst getName] is LOCKED after detailed placement but was not locked by the column step."
    }
  }
  utl::info FLW 956 "[dict size $listed] synchronizer and spare pair cells released after detailed placement."
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# Each instance's chains stand as columns at the mean of their last stages.
# The last stage drives the logic of its domain, while the first stage only
# takes a path bounded by one period from the other domain or a reset port,
# so the earlier stages come to the last and not the reverse.
proc sync_place {} {
  set links 0
  set chains [sync_chains]
  dict for {name columns} $chains {
    set ends {}
    foreach column $columns {
      set box [[lindex $column end] getBBox]
      lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $column]
      incr links [expr {[llength $column] - 1}]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap end $ends { lindex $end 0 }]] / [llength $ends]}]
    set y [expr {[tcl::mathop::+ {*}[lmap end $ends { lindex $end 1 }]] / [llength $ends]}]
    place_columns [lmap end [lsort -integer -index 0 $ends] { lindex $end 2 }] $x $y
  }
  if {![dict size $chains]} { utl::error FLW 951 "No synchronizer stage drives another, so no synchronizer is found." }
  utl::info FLW 952 "[dict size $chains] synchronizers with $links stage links set together before legalization."
}
