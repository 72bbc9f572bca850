# ----------------------------------------------------------------------------
# cts_repair.tcl  Port budgets and repair after the tree
# ----------------------------------------------------------------------------
source $::env(SETUP_DIR)/margins.tcl
source $::env(REPO_DIR)/flow/padding.tcl

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The constraints are read again, so that every port delay counts from the
# register nearest the mean clock arrival of this tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set ::env(SETUP_SLACK_MARGIN) $::setup_margin_ns(cts)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------
# The worst enable slack of each gate over its copies, for the tree's plan in
# the layout document. A gate at the cluster stage must keep the tree stage's
# margin.
set block [ord::get_db_block]
set gate_of_stem {}
foreach row $::clock_gate_table {
  dict set gate_of_stem [lindex $row 4] [lindex $row 0]
}
set worst_of_gate {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set gate [$inst getName]
  if {[regexp {^(ctree_gate_\d+)_copy_\d+$} $gate -> stem] && [dict exists $gate_of_stem $stem]} {
    set gate [dict get $gate_of_stem $stem]
  }
  set pin [get_pins -quiet "[$inst getName]/GATE"]
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  if {![dict exists $worst_of_gate $gate] || $slack < [dict get $worst_of_gate $gate]} { dict set worst_of_gate $gate $slack }
}
set short 0
foreach row $::clock_gate_table {
  lassign $row name place copies before
  set after [expr {[dict exists $worst_of_gate $name] ? [format %.3f [dict get $worst_of_gate $name]] : "none"}]
  set before [expr {$before eq "" ? "none" : [format %.3f $before]}]
  utl::info FLW 976 "Gate $name at the $place stage, $copies copies, enable slack $before ns with ideal clocks, $after ns after the tree."
  if {$place eq "cluster" && ($after eq "none" || $after < $::setup_margin_ns(cts))} { incr short }
}
if {$short} { utl::warn FLW 977 "$short clock gates at the cluster stage keep less than the tree stage's margin on their enables." }
