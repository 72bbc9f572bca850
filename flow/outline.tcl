# ----------------------------------------------------------------------------
# outline.tcl  Core and die outline from the synthesized area
# ----------------------------------------------------------------------------
# tclsh flow/outline.tcl AREA_REPORT
# Prints the DIE_AREA and CORE_AREA lines for config.mk. Run once on the first
# synthesis of the RTL; the outline is then fixed.

set utilization 0.45
set aspect      [expr {4.0 / 3.0}]
set row_height  2.72
set site_width  0.46

# The margin between die and core, in sites and rows
set margin_sites 10
set margin_rows  2

set channel [open [lindex $argv 0]]
regexp {area\s+([0-9.]+)} [read $channel] -> area
close $channel

set core_area [expr {$area / $utilization}]
set rows      [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set height    [expr {$rows * $row_height}]
set sites     [expr {int(round($aspect * $height / $site_width))}]
set width     [expr {$sites * $site_width}]
set left      [expr {$margin_sites * $site_width}]
set bottom    [expr {$margin_rows * $row_height}]

puts [format "# synthesized area %.0f um2, core %.2f x %.2f um (%d rows), utilization %.2f %%, aspect %.4f" \
  $area $width $height $rows [expr {100 * $area / ($width * $height)}] [expr {$width / $height}]]
puts [format "export DIE_AREA            = 0 0 %.2f %.2f" [expr {$width + 2 * $left}] [expr {$height + 2 * $bottom}]]
puts [format "export CORE_AREA           = %.2f %.2f %.2f %.2f" $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
