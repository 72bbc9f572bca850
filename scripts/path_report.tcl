# ----------------------------------------------------------------------------
# path_report.tcl  Setup paths of a layout stage, for path classes
# ----------------------------------------------------------------------------
# Run in a layout session with INPUT_DB, REPORT, SLACK_MAX and CLOCKS (ideal
# or propagated) in the environment. One path for each endpoint whose slack
# is below SLACK_MAX, at the slow corner under the function mode's
# constraints, with placement parasitics.

define_corners slow
read_liberty -corner slow $::env(STD_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# After the tree, port budgets count from the mean arrival of the built
# tree, which the constraints take when clock_tree_built is set.
if {$::env(CLOCKS) eq "propagated"} {
  set clock_tree_built 1
  read_sdc $::env(REPO_DIR)/constraints/func.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(REPO_DIR)/constraints/func.sdc
}

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX) -fields {input_pins fanout cap slew} -digits 3 -sort_by_slack > $::env(REPORT)
report_worst_slack -max -digits 3

# ----------------------------------------------------------------------------
# Worst path of each named class
# ----------------------------------------------------------------------------
proc worst_of {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    puts [format "class %-34s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "class %-34s worst %7.3f ns  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set macros [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"]
set gates  [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"]
worst_of "SRAM read"           -from $macros
worst_of "SRAM address, write" -to $macros
worst_of "clock gate enable"   -to [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
worst_of "input port"          -from [all_inputs]
worst_of "output port"         -to [all_outputs]
worst_of "fabric_clk to core"  -from [get_clocks fabric_clk] -to [get_clocks core_clk]
worst_of "core_clk to fabric"  -from [get_clocks core_clk] -to [get_clocks fabric_clk]
worst_of "fabric_clk"          -from [get_clocks fabric_clk] -to [get_clocks fabric_clk]
