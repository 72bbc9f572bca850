# ----------------------------------------------------------------------------
# plan.tcl  Bank sites and channels of the floorplan
# ----------------------------------------------------------------------------
# Works out the sites of the eight banks from the core outline. Sourced by
# the macro, pin and check scripts, which use the variables set here.

# ----------------------------------------------------------------------------
# Outline and macro size
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set sram_master   [[ord::get_db] findMaster $::env(SRAM_NAME)]
set macro_width   [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height  [expr {[$sram_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
set edge_channel  40.0
set p1_gap        110.0
set end_channel   60.0

# Both banks' port 0 wires and the pixel port's repair converge on the P0
# gap's mouth on the east side, which overflowed by one or two tracks at
# 80.3 um. Two grid steps (13.8 um), one from each end channel, widen it and
# keep the stack centred.
set p0_gap        93.8
set mouth_depth   80.0
set site_width    0.46

# Top edges sit 0.8 um above a multiple of 6.9 um, where such columns routed.
set top_step      6.9
set top_offset    0.8

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
set west_left  [expr {$core_left + ceil($edge_channel / $site_width) * $site_width}]
set west_right [expr {$west_left + $macro_width}]
set east_left  [expr {$core_left + floor(($core_right - $core_left - $edge_channel - $macro_width) / $site_width) * $site_width}]
set east_right [expr {$east_left + $macro_width}]

# ----------------------------------------------------------------------------
# Rows, bottom to top: P1 gap, P0 gap, P1 gap
# ----------------------------------------------------------------------------
# The stack is centred, so the north and south channels share what the outline
# leaves. P1 gaps take the nearest grid step, P0 gaps never go below 60 um.
set stack [expr {4 * $macro_height + 2 * $p1_gap + $p0_gap}]
set south_channel [expr {($core_top - $core_bottom - $stack) / 2.0}]
set wanted_top [expr {$core_bottom + $south_channel + $macro_height}]
set top [expr {round(($wanted_top - $top_offset) / $top_step) * $top_step + $top_offset}]
set macro_tops [list $top]
foreach gap [list $p1_gap $p0_gap $p1_gap] {
  set steps [expr {($top + $gap + $macro_height - $top_offset) / $top_step}]
  set steps [expr {$gap == $p0_gap ? ceil($steps) : round($steps)}]
  set top [expr {$steps * $top_step + $top_offset}]
  lappend macro_tops $top
}
set macro_bottoms [lmap top $macro_tops { expr {$top - $macro_height} }]

# Sites by name: lower-left corner and orientation. Port 1 faces the spine or
# a P1 gap, port 0 the die edge or a P0 gap.
set west_orients {R0 MX R0 MX}
set east_orients {MY R180 MY R180}
set sites {}
foreach row {0 1 2 3} {
  dict set sites W$row [list $west_left [lindex $macro_bottoms $row] [lindex $west_orients $row]]
  dict set sites E$row [list $east_left [lindex $macro_bottoms $row] [lindex $east_orients $row]]
}

# Bank b sits at site [lindex $bank_sites b]: the west column holds the banks
# of even quad rows (qy[0] = 0), the east column those of odd quad rows, each
# ordered by qx[1:0] from south to north.
set bank_sites {W0 W1 W2 W3 E0 E1 E2 E3}

# Gaps between rows, bottom and top of each
set p1_low  [list [lindex $macro_tops 0] [lindex $macro_bottoms 1]]
set p0      [list [lindex $macro_tops 1] [lindex $macro_bottoms 2]]
set p1_high [list [lindex $macro_tops 2] [lindex $macro_bottoms 3]]
