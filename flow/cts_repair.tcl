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
set worst_of_net {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet "[$inst getName]/GATE"]
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  set net [[[$inst findITerm GATE] getNet] getName]
  if {![dict exists $worst_of_net $net] || $slack < [dict get $worst_of_net $net]} { dict set worst_of_net $net $slack }
}
set short 0
foreach row $::clock_gate_table {
  lassign $row name place copies before
  set net [[[[$block findInst $name] findITerm GATE] getNet] getName]
  set after [expr {[dict exists $worst_of_net $net] ? [format %.3f [dict get $worst_of_net $net]] : "none"}]
  set before [expr {$before eq "" ? "none" : [format %.3f $before]}]
  utl::info FLW 976 "Gate $name at the $place stage, $copies copies, enable slack $before ns with ideal clocks, $after ns after the tree."
  if {$place eq "cluster" && ($after eq "none" || $after < $::setup_margin_ns(cts))} { incr short }
}
if {$short} { utl::warn FLW 977 "$short clock gates at the cluster stage keep less than the tree stage's margin on their enables." }
