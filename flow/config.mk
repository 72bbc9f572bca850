# ----------------------------------------------------------------------------
# config.mk  Layout flow settings
# ----------------------------------------------------------------------------
# Read by the ORFS make flow. REPO_DIR, BLOCK_DIR, SETUP_DIR, SYNTH_NETLIST
# and SRAM_VIEWS come from flow.mk.

include $(SETUP_DIR)/setup.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = saentis_adb
export DESIGN_NICKNAME     = saentis_adb
export PLATFORM            = sky130hd

export VERILOG_FILES       = $(RTL_FILES)
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(REPO_DIR)/constraints/flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The slow corner times placement and the fast one joins for hold later. The
# SRAM has a typical view only, read at both from the flow's copy without the
# 0.04 ns pin limit, and its abstract from the copy with antenna gate areas.
# Layer RC of each corner comes from the set-up.
export SRAM_NAME           = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS     = $(SRAM_VIEWS)/$(SRAM_NAME).lef
export ADDITIONAL_LIBS     = $(SRAM_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
export CELL_LIB_DIR        = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
override export LIB_FILES  = $(SLOW_LIB_FILES)

# The set-up's cells win over the platform's.
override export TAP_CELL_NAME       := $(TAP_CELL_NAME)
override export TIEHI_CELL_AND_PORT := $(TIEHI_CELL_AND_PORT)
override export TIELO_CELL_AND_PORT := $(TIELO_CELL_AND_PORT)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is 4:3 at 45 % starting utilization, macros included, derived
# once from the synthesized area and then fixed (see the floorplan note in doc/).
# The core is 2839.58 x 2129.76 um. The die keeps a margin of ten sites and
# two rows around it, so that the met1 rails end inside the die and only the
# met5 straps become supply pins.
export DIE_AREA            = 0 0 2848.78 2140.64
export CORE_AREA           = 4.60 5.44 2844.18 2135.20

export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H         = met3
export IO_PLACER_V         = met2

export MACRO_PLACE_HALO    = 2 2
export MACRO_PLACEMENT_TCL = $(REPO_DIR)/flow/macro_place.tcl
export IO_CONSTRAINTS      = $(REPO_DIR)/flow/pins.tcl
export TAPCELL_TCL         = $(REPO_DIR)/flow/tapcell.tcl
export PDN_TCL             = $(REPO_DIR)/flow/pdn.tcl
export POST_FLOORPLAN_TCL  = $(REPO_DIR)/flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/spare_cells.tcl
# Release 3.0 is a new layout, so its grid clusters are laid afresh over its
# own placement. A revision that must keep a layout's spares for the ECOs
# planned on them names that layout's sites here (flow/spare_sites.tsv).
export SPARE_SITES         =
export PRE_DETAIL_PLACE_TCL = $(REPO_DIR)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL = $(REPO_DIR)/flow/supplies.tcl
export SCAN_CHAINS_FILE    = $(BLOCK_DIR)/scan_chains.tsv
export SCAN_CHAIN_COUNT    = 8

# Repair after global placement holds the set-up's placement margin.
export POST_RESIZE_TCL     = $(REPO_DIR)/flow/repair_place.tcl

export PLACE_DENSITY       = 0.40
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree, routing and finishing, kept apart so that their changes leave
# the floorplan and placement keys alone
include $(REPO_DIR)/flow/config_route.mk
