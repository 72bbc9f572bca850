# ----------------------------------------------------------------------------
# cts_prepare.tcl  Scan trees rebuilt, then the designed core clock tree
# ----------------------------------------------------------------------------
# The flow sources hooks inside a procedure, and these scripts' procedures
# share their variables, so they run at the global level.
uplevel #0 [list source $::env(REPO_DIR)/flow/port_trees.tcl]
uplevel #0 [list source $::env(REPO_DIR)/flow/clock_tree.tcl]
