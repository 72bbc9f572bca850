# ----------------------------------------------------------------------------
# cts_prepare.tcl  Designed core clock tree, then the test-port trees
# ----------------------------------------------------------------------------
# The flow sources hooks inside a procedure, and these scripts' procedures
# share their variables, so they run at the global level. The clock tree
# moves and copies the clock gates, so the scan enable tree, which reaches
# their test enables, is rebuilt after it.
uplevel #0 [list source $::env(REPO_DIR)/flow/clock_tree.tcl]
uplevel #0 [list source $::env(REPO_DIR)/flow/port_trees.tcl]
