# ----------------------------------------------------------------------------
# supplies.tcl  Supply pins of cells added after the grid
# ----------------------------------------------------------------------------
# Scan trees, port buffers and repair add cells after the grid was built;
# the grid's connection rules are applied to them again.
global_connect
