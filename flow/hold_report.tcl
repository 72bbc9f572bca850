# ----------------------------------------------------------------------------
# hold_report.tcl  Routed hold and setup of one mode
# ----------------------------------------------------------------------------
read_db $::env(INPUT_DB)
define_corners slow fast
read_liberty -corner slow $::env(STD_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_STD_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set mode $::env(MODE)
foreach corner {fast slow} {
  foreach {check kind} {min hold max setup} {
    set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
    if {$path eq ""} { error "hold_report: no $kind path in mode $mode at the $corner corner" }
    puts [format "routed %s %s %s WNS %.3f ns" $mode $corner $kind [get_property $path slack]]
  }
}
report_checks -path_delay min -corner fast -group_path_count $::env(PATH_COUNT) \
  -format end -digits 3
report_checks -path_delay min -corner fast -fields {slew cap input_pins} -digits 3
