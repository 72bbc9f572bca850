# ----------------------------------------------------------------------------
# global_route_prepare.tcl  Layer capacity and margins for global routing
# ----------------------------------------------------------------------------
source $::env(SETUP_DIR)/margins.tcl
source $::env(REPO_DIR)/flow/padding.tcl

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------
# Set here and not at the floorplan, since the placer reads them too. The
# port 0 wires of two banks leave each P0 gap on met1 and met3, and with
# the stock 0.2 on every layer the gap mouths and the outer pins of the
# banks overflowed by about 1,800 tracks. met1 keeps a small reserve for
# pin access in the rows, the upper layers none.
set_global_routing_layer_adjustment met1 0.05
set_global_routing_layer_adjustment met2 0.00
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00
set_routing_layers -signal met1-met4 -clock met3-met4

# ----------------------------------------------------------------------------
# Repair targets
# ----------------------------------------------------------------------------
# Repair aims 20 % under the slew and load limits, since detailed routes and
# extraction raise the slews that the global routes give; without it one net
# came out at 0.77 ns against the 0.75 ns limit.
set ::env(SETUP_SLACK_MARGIN) $::setup_margin_ns(grt)
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  20
