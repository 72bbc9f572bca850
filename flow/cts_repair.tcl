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
