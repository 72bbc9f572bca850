# ----------------------------------------------------------------------------
# config_route.mk  Clock tree, routing and finishing settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The core clock gets its designed tree in PRE_CTS_TCL. The stage's own call
# of the tree builder then builds the fabric clock alone, with the kit's
# clock buffers; the bounds on its skew and slew are the tool's own options
# and come from tools/tools.mk. Repair runs in POST_CTS_TCL once the port
# budgets have been read against the trees.
export CTS_ARGS            = -clk_nets fabric_clk -buf_list {$(CTS_BUF_LIST)} $(TREE_BUILDER_BOUNDS)
export PRE_CTS_TCL         = $(REPO_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL        = $(REPO_DIR)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC            = $(REPO_DIR)/constraints/flow.sdc
export HOLD_SLACK_MARGIN   = 0.15

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Layer adjustments, padding and the stage margin are set in the hook ahead
# of routing. Antennas are repaired in the hook after it, with a margin.
export PRE_GLOBAL_ROUTE_TCL  = $(REPO_DIR)/flow/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(REPO_DIR)/flow/antenna_repair.tcl
export SKIP_ANTENNA_REPAIR   = 1

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
export PRE_DETAIL_ROUTE_TCL  = $(REPO_DIR)/flow/padding.tcl
export USE_FILL              = 1

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------
# The final report extracts with the kit's maximum rules, which sign-off uses
# for the slow corner. The GDS merge reads a copy of the platform's layer
# file in which the fill of met1 to met5 goes to the kit's fill layers
# (NUMBER/28); the stock file leaves it on layers that no deck reads.
export RCX_RULES           = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ADDITIONAL_GDS      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds
override export KLAYOUT_TECH_FILE = $(SRAM_VIEWS)/sky130hd_fill.lyt
