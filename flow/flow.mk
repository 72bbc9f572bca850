# ----------------------------------------------------------------------------
# flow.mk  Layout stages from synthesis to GDS
# ----------------------------------------------------------------------------
# Included by the top Makefile beside tools/tools.mk, which holds the tool
# commands. Each stage keeps a key, the hash of the content of its inputs,
# and runs again only when that key changes.

REPO_DIR      := $(CURDIR)
BLOCK         := saentis_adb
BLOCK_DIR     := $(REPO_DIR)/build/$(BLOCK)
SETUP_DIR     ?= $(REPO_DIR)/build/setup
RTL_FILES     ?= $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))

-include $(SETUP_DIR)/setup.mk

# The speed grade that the flow closes: core_clk at 90 MHz. Synthesis, the
# layout stages and the checks on the layout read constraints/func.sdc with
# this period; each sign-off configuration names its own grade.
CORE_PERIOD   ?= 11.111
export CORE_PERIOD

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
KIT_DIR       := $(PDK_ROOT)/sky130A/libs.ref
STD_LIB       := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_STD_LIB  := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF      := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
STD_LEF       := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_NAME     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF      := $(KIT_DIR)/sky130_sram_macros/lef/$(SRAM_NAME).lef
SRAM_KIT_LIB  := $(KIT_DIR)/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_VIEWS    := $(BLOCK_DIR)/views
SRAM_LIB      := $(SRAM_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_RUN_LEF  := $(SRAM_VIEWS)/$(SRAM_NAME).lef

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
SYNTH_NETLIST := $(BLOCK_DIR)/synth.v
SYNTH_DIR     := $(BLOCK_DIR)/synth
ORFS_DIR      := $(BLOCK_DIR)/orfs
ORFS_RESULTS  := $(ORFS_DIR)/results/sky130hd/$(BLOCK)/base
REPORT_DIR    := $(BLOCK_DIR)/reports

# The layout that the checks after routing judge, and the sign-off run whose
# parasitics and report they read: the 90 MHz grade's, which the flow
# closes. ECO names a functional ECO of eco/eco.mk, ECO 1's by default.
ECO              := eco1
ECO_DIR          := $(REPO_DIR)/build/$(ECO)
LAYOUT_FINAL_DIR ?= $(BLOCK_DIR)
SIGNOFF_NAME     ?= $(BLOCK)_90

SYNTH_INPUTS   = $(RTL_FILES) $(REPO_DIR)/constraints/func.sdc $(SYNTH_SCRIPT) \
                 $(SETUP_DIR)/setup.mk $(STD_LIB) $(SRAM_KIT_LIB) $(TECH_LEF) $(STD_LEF) $(SRAM_LEF)

LAYOUT_INPUTS := $(REPO_DIR)/constraints/func.sdc $(REPO_DIR)/constraints/flow.sdc $(REPO_DIR)/flow/config.mk \
                 $(addprefix $(SETUP_DIR)/,setup.mk layer_rc.tcl rc_slow.tcl rc_typical.tcl rc_fast.tcl margins.tcl)

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SRAM_RUN_LEF) $(LAYOUT_INPUTS) \
                 $(addprefix $(REPO_DIR)/flow/,plan.tcl macro_place.tcl pins.tcl tapcell.tcl pdn.tcl \
                   scan_swap.tcl write_def.tcl)

PLACE_INPUTS  := $(BLOCK_DIR)/floorplan.odb $(LAYOUT_INPUTS) $(REPO_DIR)/constraints/shift.sdc \
                 $(addprefix $(REPO_DIR)/flow/,plan.tcl pins.tcl scan_stitch.tcl capture_place.tcl sync_place.tcl spare_cells.tcl spare_sites.tsv buffer_tree.tcl \
                   repair_place.tcl padding.tcl supplies.tcl check_placed.tcl)

CTS_INPUTS    := $(BLOCK_DIR)/place.odb $(LAYOUT_INPUTS) \
                 $(addprefix $(REPO_DIR)/flow/,config_route.mk padding.tcl port_trees.tcl buffer_tree.tcl clock_tree.tcl clock_trim.tcl \
                   cts_prepare.tcl cts_repair.tcl) \
                 $(REPO_DIR)/tools/tools.mk

GRT_INPUTS    := $(BLOCK_DIR)/cts.odb $(BLOCK_DIR)/cts.sdc $(LAYOUT_INPUTS) \
                 $(addprefix $(REPO_DIR)/flow/,config_route.mk padding.tcl global_route_prepare.tcl antenna_repair.tcl)

ROUTE_INPUTS  := $(BLOCK_DIR)/grt.odb $(BLOCK_DIR)/grt.sdc $(LAYOUT_INPUTS) \
                 $(addprefix $(REPO_DIR)/flow/,config_route.mk padding.tcl)

CLOCK_ECO_INPUTS := $(BLOCK_DIR)/route.odb $(BLOCK_DIR)/route.sdc $(LAYOUT_INPUTS) $(REPO_DIR)/constraints/func.sdc \
                 $(addprefix $(REPO_DIR)/flow/,padding.tcl clock_eco.tcl)

HOLD_ECO_INPUTS := $(BLOCK_DIR)/clock_eco.odb $(BLOCK_DIR)/clock_eco.sdc $(LAYOUT_INPUTS) \
                 $(addprefix $(REPO_DIR)/constraints/,func.sdc shift.sdc) \
                 $(addprefix $(REPO_DIR)/flow/,padding.tcl hold_eco.tcl hold_report.tcl)

FINAL_INPUTS  := $(BLOCK_DIR)/hold_eco.odb $(BLOCK_DIR)/hold_eco.sdc $(LAYOUT_INPUTS) \
                 $(addprefix $(REPO_DIR)/flow/,config_route.mk gds_pins.py)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place cts grt route clock_eco hold_eco final equivalence content_keys
synth:     $(SYNTH_NETLIST)
floorplan: $(BLOCK_DIR)/floorplan.odb
place:     $(BLOCK_DIR)/place.def
cts:       $(BLOCK_DIR)/cts.odb
grt:       $(BLOCK_DIR)/grt.odb
route:     $(BLOCK_DIR)/route.def
clock_eco: $(BLOCK_DIR)/clock_eco.def
hold_eco:  $(BLOCK_DIR)/hold_eco.def
final:     $(BLOCK_DIR)/final.gds

# A key is rewritten only when the hash of its inputs differs from the one it
# holds, so a stage reruns on changed content and never on a mere new date.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

content_keys:

$(BLOCK_DIR)/synth.key: content_keys
	$(call write_key,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(DONT_USE_CELLS) $(CORE_PERIOD))

$(BLOCK_DIR)/floorplan.key: $(SYNTH_NETLIST) $(SRAM_RUN_LEF) content_keys
	$(call write_key,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(CORE_PERIOD))

$(BLOCK_DIR)/place.key: $(BLOCK_DIR)/floorplan.odb content_keys
	$(call write_key,$(PLACE_INPUTS),$(LAYOUT_VERSION) $(CORE_PERIOD))

$(BLOCK_DIR)/cts.key: $(BLOCK_DIR)/place.def content_keys
	$(call write_key,$(CTS_INPUTS),$(LAYOUT_VERSION) $(CORE_PERIOD))

$(BLOCK_DIR)/grt.key: $(BLOCK_DIR)/cts.odb content_keys
	$(call write_key,$(GRT_INPUTS),$(LAYOUT_VERSION) $(CORE_PERIOD))

$(BLOCK_DIR)/route.key: $(BLOCK_DIR)/grt.odb content_keys
	$(call write_key,$(ROUTE_INPUTS),$(LAYOUT_VERSION) $(CORE_PERIOD))

$(BLOCK_DIR)/clock_eco.key: $(BLOCK_DIR)/route.def content_keys
	$(call write_key,$(CLOCK_ECO_INPUTS),$(LAYOUT_VERSION) $(CORE_PERIOD) $(CLOCK_ECO_SKEW))

$(BLOCK_DIR)/hold_eco.key: $(BLOCK_DIR)/clock_eco.def content_keys
	$(call write_key,$(HOLD_ECO_INPUTS),$(LAYOUT_VERSION) $(CORE_PERIOD))

$(BLOCK_DIR)/final.key: $(BLOCK_DIR)/hold_eco.def content_keys
	$(call write_key,$(FINAL_INPUTS),$(LAYOUT_VERSION) $(CORE_PERIOD))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The SRAM view without the 0.04 ns pin limit that no cell meets.
$(SYNTH_NETLIST): $(BLOCK_DIR)/synth.key
	mkdir -p $(SRAM_VIEWS) $(SYNTH_DIR)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_KIT_LIB) > $(SRAM_LIB)
	$(run_synthesis)

# The cost of one box unit: the same synthesis at N_BOXES = 11 and 12, each in
# a folder of its own, whose counts the size section of the specification
# uses.
BOX_COST_DIR := $(REPO_DIR)/build/box-cost

.PHONY: box-cost box-cost-synth
box-cost:
	for boxes in 11 12; do $(MAKE) --no-print-directory box-cost-synth BOX_COUNT=$$boxes || exit 1; done
	@for boxes in 11 12; do \
	  printf 'N_BOXES %s: ' $$boxes; grep -h '^cells\|^area' $(BOX_COST_DIR)/$$boxes/synth.log | tr '\n' ' '; echo; \
	done

box-cost-synth: SYNTH_DIR = $(BOX_COST_DIR)/$(BOX_COUNT)
box-cost-synth: SYNTH_NETLIST = $(BOX_COST_DIR)/$(BOX_COUNT)/netlist.v
box-cost-synth: SYNTH_PARAMETERS = N_BOXES=$(BOX_COUNT)
box-cost-synth: $(SETUP_DIR)/setup.mk
	mkdir -p $(SRAM_VIEWS) $(SYNTH_DIR)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_KIT_LIB) > $(SRAM_LIB)
	$(run_synthesis)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The kit's SRAM abstract states no antenna gate area, so antenna repair
# would pass nets into the banks that break the rule in the GDS. The flow
# reads a copy with 0.06 um2 on every input pin.
$(SRAM_RUN_LEF): $(SRAM_LEF)
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.new
	mv $@.new $@

$(BLOCK_DIR)/floorplan.odb: $(BLOCK_DIR)/floorplan.key
	rm -rf $(ORFS_DIR)
	mkdir -p $(ORFS_RESULTS) $(REPORT_DIR)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(REPO_DIR)/constraints/flow.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call run_layout_flow,do-1_synth do-floorplan)
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(BLOCK_DIR)/floorplan.sdc
	cp $(ORFS_RESULTS)/2_floorplan.odb $@.new
	$(call run_layout_script,flow/write_def.tcl,INPUT_DB=$@.new OUTPUT_DEF=$(BLOCK_DIR)/floorplan.def)
	mv $@.new $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Global placement with the scan chains stitched after its first pass, then
# legalization, and the checks that a placed block must pass.
$(BLOCK_DIR)/place.def: $(BLOCK_DIR)/place.key
	rm -f $(ORFS_RESULTS)/3_* $@ $(BLOCK_DIR)/place.odb
	mkdir -p $(ORFS_RESULTS)
	cp $(BLOCK_DIR)/floorplan.odb $(ORFS_RESULTS)/2_floorplan.odb
	cp $(BLOCK_DIR)/floorplan.sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(call run_layout_flow,do-place)
	cp $(ORFS_RESULTS)/3_place.odb $(BLOCK_DIR)/place.odb
	$(call run_layout_script,flow/check_placed.tcl,INPUT_DB=$(BLOCK_DIR)/place.odb MODE=shift)
	$(call run_layout_script,flow/check_placed.tcl,INPUT_DB=$(BLOCK_DIR)/place.odb MODE=func OUTPUT_DEF=$@.new)
	mv $@.new $@

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The scan enable trees rebuilt on the final placement, both clock trees,
# then repair against the port budgets of the built trees.
$(BLOCK_DIR)/cts.odb: $(BLOCK_DIR)/cts.key
	rm -f $(ORFS_RESULTS)/4_* $@
	cp $(BLOCK_DIR)/place.odb $(ORFS_RESULTS)/3_place.odb
	cp $(BLOCK_DIR)/floorplan.sdc $(ORFS_RESULTS)/3_place.sdc
	$(call run_layout_flow,do-cts)
	cp $(ORFS_RESULTS)/4_cts.sdc $(BLOCK_DIR)/cts.sdc
	cp $(ORFS_RESULTS)/4_cts.odb $@
	$(call run_layout_script,flow/write_def.tcl,INPUT_DB=$@ OUTPUT_DEF=$(BLOCK_DIR)/cts.def)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing with repair and antenna repair, then detailed routing and
# filler cells. Ideas are judged at global routing, so it has a target of
# its own.
$(BLOCK_DIR)/grt.odb: $(BLOCK_DIR)/grt.key
	rm -f $(ORFS_RESULTS)/5_* $@
	cp $(BLOCK_DIR)/cts.odb $(ORFS_RESULTS)/4_cts.odb
	cp $(BLOCK_DIR)/cts.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(call run_layout_flow,do-5_1_grt)
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(BLOCK_DIR)/grt.sdc
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

$(BLOCK_DIR)/route.def: $(BLOCK_DIR)/route.key
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $@
	cp $(BLOCK_DIR)/grt.odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(BLOCK_DIR)/grt.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(call run_layout_flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(ORFS_RESULTS)/5_route.sdc $(BLOCK_DIR)/route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(BLOCK_DIR)/route.odb
	$(call run_layout_script,flow/write_def.tcl,INPUT_DB=$(BLOCK_DIR)/route.odb OUTPUT_DEF=$@.new)
	mv $@.new $@

# ----------------------------------------------------------------------------
# Clock balancing on the routed layout
# ----------------------------------------------------------------------------
# The core tree measured on its routes (flow/clock_eco.tcl): trim buffers of
# the tree stage that the routes have made needless come out, and trim
# buffers go ahead of the leaves that route earlier than the tree stage
# estimated them, with the routes of every other net kept. CLOCK_ECO_SKEW is the skew that the stage leaves on the core
# tree at the slow corner with the final report's extraction (the kit's
# maximum rules). The plan's budget is 0.45 ns with sign-off's extraction,
# which put single sinks of the release layout's first routing up to 0.10 ns
# apart from this one; 0.40 ns leaves room for that spread.
CLOCK_ECO_SKEW  ?= 0.40
CLOCK_ECO_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
$(BLOCK_DIR)/clock_eco.def: $(BLOCK_DIR)/clock_eco.key
	@mkdir -p $(REPORT_DIR)
	rm -f $@ $(BLOCK_DIR)/clock_eco.odb
	$(call run_layout_script,flow/clock_eco.tcl,INPUT_DB=$(BLOCK_DIR)/route.odb OUTPUT_DB=$(BLOCK_DIR)/clock_eco.odb.new \
	  OUTPUT_DEF=$@.new SDC_FILE=$(REPO_DIR)/constraints/func.sdc RCX_RULES=$(CLOCK_ECO_RULES) FILL_CELLS="$(FILL_CELLS)" \
	  SKEW_TARGET=$(CLOCK_ECO_SKEW)) > $(REPORT_DIR)/clock_eco.log 2>&1 || { tail -20 $(REPORT_DIR)/clock_eco.log; exit 1; }
	grep -E 'FLW-099[0-5]' $(REPORT_DIR)/clock_eco.log | grep -v 'FLW-0992' || true
	cp $(BLOCK_DIR)/route.sdc $(BLOCK_DIR)/clock_eco.sdc
	mv $(BLOCK_DIR)/clock_eco.odb.new $(BLOCK_DIR)/clock_eco.odb
	mv $@.new $@
$(BLOCK_DIR)/clock_eco.odb $(BLOCK_DIR)/clock_eco.sdc: $(BLOCK_DIR)/clock_eco.def

# ----------------------------------------------------------------------------
# Hold repair on the routed layout
# ----------------------------------------------------------------------------
# The last hold repair, after the clock tree's last change (flow/hold_eco.tcl):
# both corners extracted with the kit's rules for them and the set-up's cut
# resistances, as sign-off extracts, hold repaired to the set-up's routed
# hold margin under the flow's constraints, which time the paths of both
# modes, and the new buffers placed and routed with every other route kept.
# The same stage repairs the slew and load of the nets that only test_mode
# switches, which no repair under case analysis sees. Its hold report is
# written for each mode at both corners from the extraction after the
# repair, which the margin coverage check sets against sign-off.
HOLD_ECO_SPEF := $(BLOCK_DIR)/hold_eco
KIT_RCX_DIR   := $(PDK_ROOT)/sky130A/libs.tech/openlane

$(BLOCK_DIR)/hold_eco.def: $(BLOCK_DIR)/hold_eco.key
	@mkdir -p $(REPORT_DIR) $(HOLD_ECO_SPEF)
	rm -f $@ $(BLOCK_DIR)/hold_eco.odb
	$(call run_layout_script,flow/hold_eco.tcl,INPUT_DB=$(BLOCK_DIR)/clock_eco.odb OUTPUT_DB=$(BLOCK_DIR)/hold_eco.odb.new \
	  OUTPUT_DEF=$@.new SPEF_DIR=$(HOLD_ECO_SPEF) FLOW_SDC=$(REPO_DIR)/constraints/flow.sdc \
	  RULES_SLOW=$(KIT_RCX_DIR)/rules.openrcx.sky130A.max.calibre RULES_FAST=$(KIT_RCX_DIR)/rules.openrcx.sky130A.min.calibre \
	  FILL_CELLS="$(FILL_CELLS)") > $(REPORT_DIR)/hold_eco.log 2>&1 || { tail -20 $(REPORT_DIR)/hold_eco.log; exit 1; }
	grep -E 'FLW-096[01]|RSZ-003[23]' $(REPORT_DIR)/hold_eco.log
	for mode in func shift; do \
	  $(call run_layout_script,flow/hold_report.tcl,INPUT_DB=$(BLOCK_DIR)/hold_eco.odb.new MODE=$$mode \
	    SDC_FILE=$(REPO_DIR)/constraints/$$mode.sdc SPEF_SLOW=$(HOLD_ECO_SPEF)/after_slow.spef \
	    SPEF_FAST=$(HOLD_ECO_SPEF)/after_fast.spef PATH_COUNT=20) > $(REPORT_DIR)/hold_eco_$$mode.txt 2>&1 \
	    || { tail -20 $(REPORT_DIR)/hold_eco_$$mode.txt; exit 1; }; \
	  grep '^routed ' $(REPORT_DIR)/hold_eco_$$mode.txt; \
	done
	cp $(BLOCK_DIR)/clock_eco.sdc $(BLOCK_DIR)/hold_eco.sdc
	mv $(BLOCK_DIR)/hold_eco.odb.new $(BLOCK_DIR)/hold_eco.odb
	mv $@.new $@
$(BLOCK_DIR)/hold_eco.odb $(BLOCK_DIR)/hold_eco.sdc: $(BLOCK_DIR)/hold_eco.def

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# Metal fill, the final report with extraction and drop, and the GDS from the
# flow's KLayout merge, whose pin shapes are then copied to the drawing
# datatype.
FILL_LAYER_MAP := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';

$(BLOCK_DIR)/final.gds: $(BLOCK_DIR)/final.key
	rm -f $(ORFS_RESULTS)/6_* $@
	cp $(BLOCK_DIR)/hold_eco.odb $(ORFS_RESULTS)/5_route.odb
	cp $(BLOCK_DIR)/hold_eco.sdc $(ORFS_RESULTS)/5_route.sdc
	sed "s|layer_map(|layer_map($(FILL_LAYER_MAP)|" $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(SRAM_VIEWS)/sky130hd_fill.lyt
	$(call run_layout_flow,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	cp $(ORFS_RESULTS)/6_final.odb $(BLOCK_DIR)/final.odb
	cp $(ORFS_RESULTS)/6_final.def $(BLOCK_DIR)/final.def
	cp $(ORFS_RESULTS)/6_final.v $(BLOCK_DIR)/final.v
	cp $(ORFS_RESULTS)/6_final.sdc $(BLOCK_DIR)/final.sdc
	cp $(ORFS_RESULTS)/6_final.spef $(BLOCK_DIR)/final.spef
	klayout -zz -rd in_gds=$(ORFS_RESULTS)/6_final.gds -rd out_gds=$@.new -rd top=$(BLOCK) \
	  -r $(REPO_DIR)/flow/gds_pins.py
	mv $@.new $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The placed netlist against the RTL, register by register, with scan held
# off and the scan outputs taken off both sides.
equivalence: $(BLOCK_DIR)/place.def
	$(run_equivalence)

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# One setup path for each endpoint under PATH_SLACK_MAX at the end of
# placement (ideal clocks) and of global routing (propagated clocks), both
# on placement parasitics, sorted into classes by scripts/path_classes.py.
PATH_CLASS_DIR := $(REPO_DIR)/build/path-classes
PATH_SLACK_MAX ?= 1.2

.PHONY: path-classes
path-classes: $(BLOCK_DIR)/grt.odb
	@mkdir -p $(PATH_CLASS_DIR)
	@for stage in place:ideal grt:propagated; do \
	  name=$${stage%%:*}; clocks=$${stage#*:}; \
	  $(call run_layout_script,scripts/path_report.tcl,INPUT_DB=$(BLOCK_DIR)/$$name.odb \
	    REPORT=$(PATH_CLASS_DIR)/$$name.txt SLACK_MAX=$(PATH_SLACK_MAX) CLOCKS=$$clocks) \
	    > $(PATH_CLASS_DIR)/$$name.log 2>&1 || { tail -5 $(PATH_CLASS_DIR)/$$name.log; exit 1; }; \
	  echo "== $$name, $$clocks clocks: $$(grep '^worst slack' $(PATH_CLASS_DIR)/$$name.log)"; \
	  grep '^class ' $(PATH_CLASS_DIR)/$$name.log; \
	  $(PYTHON) scripts/path_classes.py $(PATH_CLASS_DIR)/$$name.txt --below $(PATH_SLACK_MAX) --stages \
	    > $(PATH_CLASS_DIR)/$$name.classes.txt || exit 1; \
	  sed -n '1,/^$$/p' $(PATH_CLASS_DIR)/$$name.classes.txt; \
	done

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The placed block against the floorplan, scan, read data capture and spare
# cell targets, and the kept bad cases, which the same check must refuse. The
# floorplan case must be refused on a capture flop far from its pin, among
# its other faults.
CHECK_FLOORPLAN = openroad -exit $(REPO_DIR)/scripts/check_floorplan.tcl

# The spares case holds one cluster of two flops and three gates beside the
# fabric reset units, none of them on fabric_clk, a register 920 um from
# it, a spare flop with its clock tied low and in a chain, and a gate with an
# open input. Each must be found.
SPARE_CASE_FAULTS := 'registers over 150 um from a spare cluster: 1 of 3' \
                     'registers over 150 um from a spare cluster with a flop of their clock: 3 of 3' \
                     'spares within 100 um of u_ingress_control: 2 flops and 3 gates' \
                     'spares within 100 um of u_response_control: 2 flops and 3 gates' \
                     'spares take [0-9.]* % of the cell area, over 2 %' \
                     'spare flop spare_0_flop_1 is clocked by' \
                     'spare flop spare_0_flop_1 is in 1 chains' \
                     'spare gate spare_0_inv_0 has A not tied low'

# The ECO spares case lists three flops and a gate of one cluster. One flop
# keeps D on the cluster's tie, one is on no chain, and the other two share
# core chain 0. Exactly these faults must be found among the used spares.
ECO_SPARE_CASE_FAULTS := 'used spare spare_0_flop_0 has D on the tie net spare_0_low' \
                         'used spare flop spare_0_flop_1 is in 0 chains' \
                         'core chain 0 holds 2 used spares, spare_0_flop_0 and spare_0_flop_2'

# The synchronizer case holds u_sync_fabric_cleared with its second stage
# 300 um from the first, and a FIFO pointer bit whose stages a buffer and an
# inverter pair join, two of them 150 and 164 um from the stage that they
# feed. Exactly the moved stage and the two far buffers must be found.
SYNC_CASE_FAULT  := FAULT synchronizer stage u_sync_fabric_cleared.stage\[1\]$$_DFF_PP0_ stands 300.2 um
SYNC_CASE_FAR    := is fed through rebuffer20559, 150.2 um from it
SYNC_CASE_FAULTS := 3

# The spare pairs case holds two free pairs of core_clk flops beside each
# unit and one of fabric_clk. Its ECO form uses a core_clk flop, which
# leaves one core_clk pair as well. Exactly these pair faults must be found.
PAIR_CASE_FAULTS     := 'free spare flop pairs on fabric_clk beside u_ingress_control: 1, not 2' \
                        'free spare flop pairs on fabric_clk beside u_response_control: 1, not 2'
ECO_PAIR_CASE_FAULTS := $(PAIR_CASE_FAULTS) \
                        'free spare flop pairs on core_clk beside u_ingress_control: 1, not 2' \
                        'free spare flop pairs on core_clk beside u_response_control: 1, not 2'

# Arguments: report name, used spares list of the case or none, faults, case title
define spare_pairs_case
	@case=$(REPO_DIR)/tests/cases/spare_pairs_bad; report=$(BLOCK_DIR)/$(1).txt; mkdir -p $(BLOCK_DIR); \
	PLACED_DEF=$$case/place.def SCAN_CHAINS=$$case/scan_chains.tsv USED_SPARES=$(if $(2),$$case/$(2)) \
	SYNTH_AREA=$$case/synth_area.txt FLOW_CONFIG=$$case/config.mk \
	$(CHECK_FLOORPLAN) > $$report 2>&1; \
	  status=$$?; missing=0; expected=0; \
	  for fault in $(3); do \
	    expected=$$((expected + 1)); \
	    grep -x "FAULT $$fault" $$report || { echo "missing: FAULT $$fault"; missing=1; }; \
	  done; \
	  found=$$(grep -c '^FAULT free spare flop pairs' $$report); grep '^spares beside' $$report; \
	  if [ $$status -eq 1 ] && [ $$missing -eq 0 ] && [ $$found -eq $$expected ] \
	     && grep -q 'FLOORPLAN CHECK FAILED' $$report; then \
	    echo "$(4) refused, as it must be"; \
	  else echo "$(4) passed, with $$found pair faults for $$expected"; exit 1; fi
endef

# The spare cluster sites that placement keeps (flow/spare_sites.tsv), from
# a placed layout: SPARE_SITES_DEF, named in the file as SPARE_SITES_SOURCE.
SPARE_SITES_DEF    ?= $(BLOCK_DIR)/place.def
SPARE_SITES_SOURCE ?= $(notdir $(SPARE_SITES_DEF))

.PHONY: spare-sites
spare-sites:
	$(PYTHON) $(REPO_DIR)/scripts/spare_sites.py --def $(SPARE_SITES_DEF) --lef $(STD_LEF) \
	  --source "$(SPARE_SITES_SOURCE)" --out $(REPO_DIR)/flow/spare_sites.tsv

.PHONY: check_floorplan check_floorplan_case
check_floorplan: $(BLOCK_DIR)/place.def
	PLACED_DEF=$(BLOCK_DIR)/place.def SCAN_CHAINS=$(BLOCK_DIR)/scan_chains.tsv \
	SYNTH_AREA=$(SYNTH_DIR)/synth_area.txt FLOW_CONFIG=$(REPO_DIR)/flow/config.mk \
	$(CHECK_FLOORPLAN) > $(REPORT_DIR)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(FAULT|outline|capture|synchronizers|spares|FLOORPLAN)' $(REPORT_DIR)/check_floorplan.txt; exit $$status

check_floorplan_case:
	@case=$(REPO_DIR)/tests/cases/floorplan_bad; \
	PLACED_DEF=$$case/place.def SCAN_CHAINS=$$case/scan_chains.tsv \
	SYNTH_AREA=$$case/synth_area.txt FLOW_CONFIG=$$case/config.mk \
	$(CHECK_FLOORPLAN) > $(BLOCK_DIR)/check_floorplan_case.txt 2>&1; \
	  status=$$?; grep -c '^FAULT' $(BLOCK_DIR)/check_floorplan_case.txt; \
	  grep '^FAULT read data capture' $(BLOCK_DIR)/check_floorplan_case.txt || echo "missing: FAULT read data capture"; \
	  if [ $$status -eq 1 ] && grep -q 'FLOORPLAN CHECK FAILED' $(BLOCK_DIR)/check_floorplan_case.txt \
	     && grep -q '^FAULT read data capture flops over 30 um from their pins: 1, ' $(BLOCK_DIR)/check_floorplan_case.txt; then \
	    echo "bad floorplan case refused, as it must be"; else echo "bad floorplan case passed"; exit 1; fi
	@case=$(REPO_DIR)/tests/cases/spares_bad; \
	PLACED_DEF=$$case/place.def SCAN_CHAINS=$$case/scan_chains.tsv \
	SYNTH_AREA=$$case/synth_area.txt FLOW_CONFIG=$$case/config.mk \
	$(CHECK_FLOORPLAN) > $(BLOCK_DIR)/check_spares_case.txt 2>&1; \
	  status=$$?; missing=0; \
	  for fault in $(SPARE_CASE_FAULTS); do \
	    grep "^FAULT $$fault" $(BLOCK_DIR)/check_spares_case.txt || { echo "missing: FAULT $$fault"; missing=1; }; \
	  done; \
	  if [ $$status -eq 1 ] && [ $$missing -eq 0 ] && grep -q 'FLOORPLAN CHECK FAILED' $(BLOCK_DIR)/check_spares_case.txt; then \
	    echo "bad spares case refused, as it must be"; else echo "bad spares case passed"; exit 1; fi
	@case=$(REPO_DIR)/tests/cases/sync_bad; report=$(BLOCK_DIR)/check_sync_case.txt; mkdir -p $(BLOCK_DIR); \
	PLACED_DEF=$$case/place.def SCAN_CHAINS=$$case/scan_chains.tsv \
	SYNTH_AREA=$$case/synth_area.txt FLOW_CONFIG=$$case/config.mk \
	$(CHECK_FLOORPLAN) > $$report 2>&1; \
	  status=$$?; grep -E '^(FAULT synchronizer|synchronizers)' $$report; \
	  if [ $$status -eq 1 ] && grep -q 'FLOORPLAN CHECK FAILED' $$report \
	     && [ $$(grep -c '^FAULT synchronizer' $$report) -eq $(SYNC_CASE_FAULTS) ] && grep -qF '$(SYNC_CASE_FAULT)' $$report \
	     && grep -qF '$(SYNC_CASE_FAR)' $$report \
	     && grep -q '^synchronizers 2 with 5 flops, 3 stage pairs' $$report; then \
	    echo "bad synchronizer case refused, as it must be"; else echo "bad synchronizer case passed"; exit 1; fi
	$(call spare_pairs_case,check_spare_pairs_case,,$(PAIR_CASE_FAULTS),bad spare pairs case)

# The final layout, routed and filled, against the same targets. An ECO's
# layout adds its list of used spares (USED_SPARES), which take functional
# nets and chains while the free ones keep the tie rules; the kept ECO case
# checks that form.
.PHONY: check_floorplan_final check_floorplan_eco_case
check_floorplan_final: $(LAYOUT_FINAL_DIR)/final.def
	PLACED_DEF=$(LAYOUT_FINAL_DIR)/final.def SCAN_CHAINS=$(LAYOUT_FINAL_DIR)/scan_chains.tsv \
	SYNTH_AREA=$(SYNTH_DIR)/synth_area.txt FLOW_CONFIG=$(REPO_DIR)/flow/config.mk \
	$(CHECK_FLOORPLAN) > $(REPORT_DIR)/check_floorplan_final.txt 2>&1; \
	  status=$$?; grep -E '^(FAULT|outline|capture|spares|synchronizers|FLOORPLAN)' $(REPORT_DIR)/check_floorplan_final.txt; \
	  exit $$status

check_floorplan_eco_case:
	@case=$(REPO_DIR)/tests/cases/spares_eco_bad; report=$(BLOCK_DIR)/check_spares_eco_case.txt; mkdir -p $(BLOCK_DIR); \
	PLACED_DEF=$$case/place.def SCAN_CHAINS=$$case/scan_chains.tsv USED_SPARES=$$case/spares.tsv \
	SYNTH_AREA=$$case/synth_area.txt FLOW_CONFIG=$$case/config.mk \
	$(CHECK_FLOORPLAN) > $$report 2>&1; \
	  status=$$?; missing=0; expected=0; \
	  for fault in $(ECO_SPARE_CASE_FAULTS); do \
	    expected=$$((expected + 1)); \
	    grep -x "FAULT $$fault" $$report || { echo "missing: FAULT $$fault"; missing=1; }; \
	  done; \
	  found=$$(grep -cE '^FAULT (used spare|core chain [0-9]+ holds)' $$report); \
	  if [ $$status -eq 1 ] && [ $$missing -eq 0 ] && [ $$found -eq $$expected ] \
	     && grep -q 'FLOORPLAN CHECK FAILED' $$report; then \
	    echo "bad ECO spares case refused, as it must be"; \
	  else echo "bad ECO spares case passed, with $$found used spare faults for $$expected"; exit 1; fi
	$(call spare_pairs_case,check_spare_pairs_eco_case,spares.tsv,$(ECO_PAIR_CASE_FAULTS),bad ECO spare pairs case)

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------
# The routed block with the final report's slow-corner extraction, and the
# kept bad case, which the same check must refuse. CLOCK_STAGE=cts measures
# the tree after repair on the placement estimate instead.
CHECK_CLOCK   = openroad -threads $(THREADS) -exit $(REPO_DIR)/scripts/clock_insertion.tcl
CLOCK_LEFS    = $(TECH_LEF) $(STD_LEF) $(SRAM_RUN_LEF)
CLOCK_LIBS    = $(STD_LIB) $(SRAM_LIB)
CLOCK_STAGE  ?= final

ifeq ($(CLOCK_STAGE),cts)
CLOCK_LAYOUT     = $(BLOCK_DIR)/cts.odb
CLOCK_DEF        = $(BLOCK_DIR)/cts.def
CLOCK_PARASITICS = placement:$(SETUP_DIR)/rc_slow.tcl
else
CLOCK_LAYOUT     = $(LAYOUT_FINAL_DIR)/final.gds
CLOCK_DEF        = $(LAYOUT_FINAL_DIR)/final.def
CLOCK_PARASITICS = spef:$(LAYOUT_FINAL_DIR)/final.spef
endif

.PHONY: check_clock check_clock_case clock-latency
check_clock: $(CLOCK_LAYOUT)
	LAYOUT_DEF=$(CLOCK_DEF) LEF_FILES="$(CLOCK_LEFS)" LIB_FILES="$(CLOCK_LIBS)" \
	SDC_FILE=$(REPO_DIR)/constraints/func.sdc PARASITICS=$(CLOCK_PARASITICS) \
	$(CHECK_CLOCK) > $(REPORT_DIR)/clock_insertion_$(CLOCK_STAGE).txt 2>&1; \
	  status=$$?; grep -E '^(corner|clock|insertion|skew|port regs|FAULT|CLOCK)' $(REPORT_DIR)/clock_insertion_$(CLOCK_STAGE).txt; \
	  exit $$status

check_clock_case: $(SETUP_DIR)/setup.mk
	@case=$(REPO_DIR)/tests/cases/clock_insertion_bad; mkdir -p $(BLOCK_DIR); \
	LAYOUT_DEF=$$case/tree.def LEF_FILES="$(TECH_LEF) $(STD_LEF)" LIB_FILES="$(STD_LIB)" \
	SDC_FILE=$$case/clocks.sdc PARASITICS=placement:$(SETUP_DIR)/rc_slow.tcl \
	$(CHECK_CLOCK) > $(BLOCK_DIR)/check_clock_case.txt 2>&1; \
	  status=$$?; grep -E '^(FAULT|CLOCK)' $(BLOCK_DIR)/check_clock_case.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAULT clock core_clk: insertion delay' $(BLOCK_DIR)/check_clock_case.txt && \
	     grep -q '^FAULT clock core_clk: skew' $(BLOCK_DIR)/check_clock_case.txt; then \
	    echo "bad clock case refused, as it must be"; else echo "bad clock case passed"; exit 1; fi

# ----------------------------------------------------------------------------
# Clock latency for the chip
# ----------------------------------------------------------------------------
# Insertion of each clock on the final layout at the slow and the fast
# corner, each in a session of its own, with the parasitics that sign-off
# extracted at that corner. The chip balances its side of the port paths to
# these latencies.
LATENCY_PARASITICS ?= $(REPO_DIR)/build/signoff/$(SIGNOFF_NAME)/parasitics

# Arguments: corner, cell Liberty, sign-off corner
define clock_latency_run
	CORNER=$(1) LAYOUT_DEF=$(LAYOUT_FINAL_DIR)/final.def LEF_FILES="$(CLOCK_LEFS)" LIB_FILES="$(2) $(SRAM_LIB)" \
	SDC_FILE=$(REPO_DIR)/constraints/func.sdc PARASITICS=spef:$(LATENCY_PARASITICS)/$(3).spef \
	$(PINNED) $(CHECK_CLOCK) > $(REPORT_DIR)/clock_latency_$(1).txt 2>&1; \
	  status=$$?; grep -E '^(corner|clock|insertion|skew|port regs|FAULT|CLOCK)' $(REPORT_DIR)/clock_latency_$(1).txt; \
	  [ $$status -eq 0 ]
endef

# The plan's budgets of 3.2 ns insertion and 0.45 ns skew, each judged on
# its own, at the slow corner with sign-off's parasitics.
# Arguments: report name, insertion limit, skew limit
define clock_budget_run
	@mkdir -p $(REPORT_DIR); \
	CORNER=slow INSERTION_LIMIT=$(2) SKEW_LIMIT=$(3) LAYOUT_DEF=$(LAYOUT_FINAL_DIR)/final.def LEF_FILES="$(CLOCK_LEFS)" \
	LIB_FILES="$(STD_LIB) $(SRAM_LIB)" SDC_FILE=$(REPO_DIR)/constraints/func.sdc \
	PARASITICS=spef:$(LATENCY_PARASITICS)/ss_100C_1v60.spef \
	$(PINNED) $(CHECK_CLOCK) > $(REPORT_DIR)/$(1).txt 2>&1; \
	  status=$$?; grep -E '^(insertion|skew|stage|FAULT|CLOCK)' $(REPORT_DIR)/$(1).txt; \
	  [ $$status -eq 0 ]
endef

.PHONY: insertion-budget skew-budget
insertion-budget: $(LAYOUT_FINAL_DIR)/final.gds
	$(call clock_budget_run,insertion_budget,3.2,0.6)

skew-budget: $(LAYOUT_FINAL_DIR)/final.gds
	$(call clock_budget_run,skew_budget,3.5,0.45)

clock-latency: $(LAYOUT_FINAL_DIR)/final.gds
	@mkdir -p $(REPORT_DIR); failed=0; \
	( $(call clock_latency_run,slow,$(STD_LIB),ss_100C_1v60) ) || failed=$$((failed + 1)); \
	( $(call clock_latency_run,fast,$(FAST_STD_LIB),ff_n40C_1v95) ) || failed=$$((failed + 1)); \
	echo "clock-latency: $$failed of 2 corners failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Clock power at the tree stage
# ----------------------------------------------------------------------------
# The tree-stage layout at the typical corner with the workload activity of
# a sign-off run of this netlist (SCREEN_ACTIVITY, by default the last one in
# build/signoff). The layout document gives its offset from sign-off.
SCREEN_DEF      ?= $(BLOCK_DIR)/cts.def
SCREEN_ACTIVITY ?= $(REPO_DIR)/build/signoff/$(BLOCK)/activity/activity.tcl
TYPICAL_STD_LIB := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: clock-power-screen
clock-power-screen: $(SCREEN_DEF)
	@mkdir -p $(REPORT_DIR)
	LAYOUT_DEF=$(SCREEN_DEF) ACTIVITY=$(SCREEN_ACTIVITY) LEF_FILES="$(CLOCK_LEFS)" \
	LIB_FILES="$(TYPICAL_STD_LIB) $(SRAM_KIT_LIB)" SDC_FILE=$(REPO_DIR)/constraints/func.sdc \
	RC_FILE=$(SETUP_DIR)/layer_rc.tcl \
	$(PINNED) openroad -threads $(THREADS) -exit $(REPO_DIR)/scripts/clock_power_screen.tcl \
	  > $(REPORT_DIR)/clock_power_screen.txt 2>&1; \
	  status=$$?; grep -E '^(FAULT|note|activity|clock|block)' $(REPORT_DIR)/clock_power_screen.txt; \
	  exit $$status

# An activity file that names no pin must be refused.
.PHONY: clock-power-screen-case
clock-power-screen-case: $(SETUP_DIR)/setup.mk
	@case=$(REPO_DIR)/tests/cases/clock_insertion_bad; mkdir -p $(BLOCK_DIR); \
	LAYOUT_DEF=$$case/tree.def ACTIVITY=$(REPO_DIR)/tests/cases/clock_power_no_activity.tcl \
	LEF_FILES="$(TECH_LEF) $(STD_LEF)" LIB_FILES="$(TYPICAL_STD_LIB)" SDC_FILE=$$case/clocks.sdc \
	RC_FILE=$(SETUP_DIR)/layer_rc.tcl openroad -exit $(REPO_DIR)/scripts/clock_power_screen.tcl \
	  > $(BLOCK_DIR)/clock_power_screen_case.txt 2>&1; \
	  status=$$?; grep -E '^FAULT' $(BLOCK_DIR)/clock_power_screen_case.txt; \
	  if [ $$status -ne 0 ] && grep -q '^FAULT activity: no pin activity' $(BLOCK_DIR)/clock_power_screen_case.txt; then \
	    echo "activity without pins refused, as it must be"; else echo "activity without pins passed"; exit 1; fi
