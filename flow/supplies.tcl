# ----------------------------------------------------------------------------
# supplies.tcl  Supply pins and locked columns after detailed placement
# ----------------------------------------------------------------------------
# Scan trees, port buffers and repair add cells after the grid was built;
# the grid's connection rules are applied to them again.
global_connect

# The synchronizer and spare pair columns, locked through detailed placement,
# are handed to the later stages (flow/sync_place.tcl).
source $::env(REPO_DIR)/flow/sync_place.tcl
columns_release
