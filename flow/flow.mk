# ----------------------------------------------------------------------------
# flow.mk  Synthesis, floorplan and placement stages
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

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
SYNTH_NETLIST := $(BLOCK_DIR)/synth.v
SYNTH_DIR     := $(BLOCK_DIR)/synth
ORFS_DIR      := $(BLOCK_DIR)/orfs
ORFS_RESULTS  := $(ORFS_DIR)/results/sky130hd/$(BLOCK)/base
REPORT_DIR    := $(BLOCK_DIR)/reports

SYNTH_INPUTS   = $(RTL_FILES) $(REPO_DIR)/constraints/func.sdc $(SYNTH_SCRIPT) \
                 $(SETUP_DIR)/setup.mk $(STD_LIB) $(SRAM_KIT_LIB) $(TECH_LEF) $(STD_LEF) $(SRAM_LEF)

LAYOUT_INPUTS := $(REPO_DIR)/constraints/func.sdc $(REPO_DIR)/flow/config.mk \
                 $(addprefix $(SETUP_DIR)/,setup.mk layer_rc.tcl rc_slow.tcl rc_typical.tcl rc_fast.tcl margins.tcl)

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(LAYOUT_INPUTS) \
                 $(addprefix $(REPO_DIR)/flow/,plan.tcl macro_place.tcl pins.tcl tapcell.tcl pdn.tcl scan_swap.tcl write_def.tcl)

PLACE_INPUTS  := $(BLOCK_DIR)/floorplan.odb $(LAYOUT_INPUTS) $(REPO_DIR)/constraints/shift.sdc \
                 $(addprefix $(REPO_DIR)/flow/,plan.tcl pins.tcl scan_stitch.tcl repair_place.tcl supplies.tcl check_placed.tcl)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place equivalence content_keys
synth:     $(SYNTH_NETLIST)
floorplan: $(BLOCK_DIR)/floorplan.odb
place:     $(BLOCK_DIR)/place.def

# A key is rewritten only when the hash of its inputs differs from the one it
# holds, so a stage reruns on changed content and never on a mere new date.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

content_keys:

$(BLOCK_DIR)/synth.key: content_keys
	$(call write_key,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(DONT_USE_CELLS))

$(BLOCK_DIR)/floorplan.key: $(SYNTH_NETLIST) content_keys
	$(call write_key,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION))

$(BLOCK_DIR)/place.key: $(BLOCK_DIR)/floorplan.odb content_keys
	$(call write_key,$(PLACE_INPUTS),$(LAYOUT_VERSION))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The SRAM view without the 0.04 ns pin limit that no cell meets.
$(SYNTH_NETLIST): $(BLOCK_DIR)/synth.key
	mkdir -p $(SRAM_VIEWS) $(SYNTH_DIR)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_KIT_LIB) > $(SRAM_LIB)
	$(run_synthesis)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
$(BLOCK_DIR)/floorplan.odb: $(BLOCK_DIR)/floorplan.key
	rm -rf $(ORFS_DIR)
	mkdir -p $(ORFS_RESULTS) $(REPORT_DIR)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(REPO_DIR)/constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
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
# Equivalence
# ----------------------------------------------------------------------------
# The placed netlist against the RTL, with scan held off and the scan outputs
# taken off both sides.
equivalence: $(BLOCK_DIR)/place.def
	$(run_eqcheck)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The placed block against the floorplan and scan targets, and the kept bad
# case, which the same check must refuse.
CHECK_FLOORPLAN = openroad -exit $(REPO_DIR)/scripts/check_floorplan.tcl

.PHONY: check_floorplan check_floorplan_case
check_floorplan: $(BLOCK_DIR)/place.def
	PLACED_DEF=$(BLOCK_DIR)/place.def SCAN_CHAINS=$(BLOCK_DIR)/scan_chains.tsv \
	SYNTH_AREA=$(SYNTH_DIR)/synth_area.txt FLOW_CONFIG=$(REPO_DIR)/flow/config.mk \
	$(CHECK_FLOORPLAN) > $(REPORT_DIR)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(FAULT|outline|FLOORPLAN)' $(REPORT_DIR)/check_floorplan.txt; exit $$status

check_floorplan_case:
	@case=$(REPO_DIR)/tests/cases/floorplan_bad; \
	PLACED_DEF=$$case/place.def SCAN_CHAINS=$$case/scan_chains.tsv \
	SYNTH_AREA=$$case/synth_area.txt FLOW_CONFIG=$$case/config.mk \
	$(CHECK_FLOORPLAN) > $(BLOCK_DIR)/check_floorplan_case.txt 2>&1; \
	  status=$$?; grep -c '^FAULT' $(BLOCK_DIR)/check_floorplan_case.txt; \
	  if [ $$status -eq 1 ] && grep -q 'FLOORPLAN CHECK FAILED' $(BLOCK_DIR)/check_floorplan_case.txt; then \
	    echo "bad floorplan case refused, as it must be"; else echo "bad floorplan case passed"; exit 1; fi
