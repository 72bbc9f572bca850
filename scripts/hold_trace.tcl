# ----------------------------------------------------------------------------
# hold_trace.tcl  Worst hold paths of a routed stage, extracted
# ----------------------------------------------------------------------------
# The layout is extracted at the fast corner with the kit's minimum rules and
# the set-up's cut resistances, as sign-off extracts it, and the worst hold
# paths of the mode's constraints are written one a line: endpoint, slack,
# launch and capture clock arrival, and data delay from the launch clock pin,
# in ns. A path from a port has a launch arrival of 0.
read_db $::env(INPUT_DB)
define_corners fast
read_liberty -corner fast $::env(FAST_STD_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

# Extraction
set stream [open [file join $::env(SETUP_DIR) rc_fast.tcl]]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_layer_rc\s.*-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1e3}]
  }
}
close $stream
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES_FAST)
set spef [file join $::env(OUTPUT_DIR) fast.spef]
write_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner fast $spef

# Worst paths, one endpoint each
set output [open [file join $::env(OUTPUT_DIR) hold_paths.tsv] w]
puts $output "endpoint\tslack_ns\tlaunch_clock_ns\tcapture_clock_ns\tdata_ns\tstartpoint"
foreach path [find_timing_paths -path_delay min -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  set launch_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK]
  set launch [expr {[llength $launch_pin] ? [get_property $launch_pin arrival_min_rise] : 0.0}]
  set arrival [get_property $path arrival]
  set required [get_property $path required]
  set slack [get_property $path slack]
  set capture [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
  puts $output [format "%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $endpoint $slack $launch $capture [expr {$arrival - $launch}] $startpoint]
}
close $output
