# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of the routed block
# ----------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk. Each stage keeps a key,
# the hash of the content of its inputs, and runs again only when that key
# changes.

ifeq ($(BLOCK_DIR),)
$(error flow/handoff.mk must be included after flow/flow.mk)
endif

include $(REPO_DIR)/tools/handoff.mk

PYTHON          ?= python3
HANDOFF_DIR     := $(REPO_DIR)/build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_DB      ?= $(BLOCK_DIR)/final.odb
HANDOFF_GDS     ?= $(BLOCK_DIR)/final.gds
HANDOFF_MODES   := func shift
HANDOFF_OBS     := met1 met2 met3 met4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Each corner is extracted with the kit's rules that sign-off uses for it. The
# SRAM has a typical view only, which every corner reads.
RCX_DIR         := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min
CUT_LEF         := $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SDC_HELPER      := /opt/signoff/sdc.tcl

corner_rules     = $(RCX_DIR)/rules.openrcx.sky130A.$(RC_$(1)).calibre
corner_cell_lib  = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
HANDOFF_GDS_VIEW := $(HANDOFF_DIR)/$(BLOCK).gds
HANDOFF_LEF      := $(HANDOFF_DIR)/$(BLOCK).lef
HANDOFF_NETLIST  := $(HANDOFF_DIR)/$(BLOCK).v
HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(BLOCK)_$(corner).spef)
HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(BLOCK)_$(corner).lib)
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_VIEWS    := $(HANDOFF_GDS_VIEW) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_LIBS) \
                    $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff_keys check_handoff check_handoff_case
handoff: $(HANDOFF_VIEWS)
	$(run_check_handoff)

# ----------------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------------
# As the flow's keys, but a missing input stops the stage. The database is
# large, so later keys hash its key instead.
define handoff_key
	@mkdir -p $(@D)
	@sums=$$(sha256sum $(1)) || { echo "$(notdir $@): an input is missing"; exit 1; }; \
	  { echo "$$sums"; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

handoff_keys:

# The default database is the flow's final stage, which a clean checkout
# builds first.
$(HANDOFF_WORK)/db.key: $(HANDOFF_GDS) handoff_keys
	$(call handoff_key,$(HANDOFF_DB))

$(HANDOFF_WORK)/gds.key: $(HANDOFF_GDS) handoff_keys
	$(call handoff_key,$(HANDOFF_GDS))

$(HANDOFF_WORK)/netlist.key: $(HANDOFF_WORK)/db.key handoff_keys
	$(call handoff_key,$< $(REPO_DIR)/flow/handoff_netlist.tcl,$(HANDOFF_TOOL) $(TAP_CELL_NAME) $(FILL_CELLS))

$(HANDOFF_WORK)/lef.key: $(HANDOFF_WORK)/db.key handoff_keys
	$(call handoff_key,$< $(REPO_DIR)/flow/handoff_lef.tcl,$(HANDOFF_TOOL) $(HANDOFF_OBS))

SPEF_KEYS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef_$(corner).key)
$(SPEF_KEYS): $(HANDOFF_WORK)/spef_%.key: $(HANDOFF_WORK)/db.key handoff_keys
	$(call handoff_key,$< $(REPO_DIR)/flow/handoff_spef.tcl $(call corner_rules,$*) $(CUT_LEF),$(HANDOFF_TOOL))

LIB_KEYS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/lib_$(corner).key)
$(LIB_KEYS): $(HANDOFF_WORK)/lib_%.key: $(HANDOFF_DIR)/$(BLOCK)_%.spef handoff_keys
	$(call handoff_key,$(HANDOFF_WORK)/db.key $< $(REPO_DIR)/flow/handoff_liberty.tcl \
	  $(call corner_cell_lib,$*) $(SRAM_LIB) $(REPO_DIR)/constraints/func.sdc $(SDC_HELPER),$(HANDOFF_TOOL))

SDC_KEYS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode).key)
$(SDC_KEYS): $(HANDOFF_WORK)/sdc_%.key: handoff_keys
	$(call handoff_key,$(REPO_DIR)/constraints/$*.sdc)

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# The flow's final GDS already carries its pin shapes on the drawing
# datatype.
$(HANDOFF_GDS_VIEW): $(HANDOFF_WORK)/gds.key
	cp $(HANDOFF_GDS) $@.new
	mv $@.new $@

$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc: $(HANDOFF_WORK)/sdc_%.key
	cp $(REPO_DIR)/constraints/$*.sdc $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------
$(HANDOFF_NETLIST): $(HANDOFF_WORK)/netlist.key
	$(call run_handoff_script,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist.log,\
	  HANDOFF_DB=$(HANDOFF_DB) PHYSICAL_CELLS="$(TAP_CELL_NAME) $(FILL_CELLS)" OUTPUT_FILE=$@.new)
	mv $@.new $@

$(HANDOFF_LEF): $(HANDOFF_WORK)/lef.key
	$(call run_handoff_script,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log,\
	  HANDOFF_DB=$(HANDOFF_DB) OBSTRUCTION_LAYERS="$(HANDOFF_OBS)" OUTPUT_FILE=$@.new)
	mv $@.new $@

# ----------------------------------------------------------------------------
# Parasitics and timing views
# ----------------------------------------------------------------------------
$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(BLOCK)_%.spef: $(HANDOFF_WORK)/spef_%.key
	$(call run_handoff_script,flow/handoff_spef.tcl,$(HANDOFF_WORK)/spef_$*.log,\
	  HANDOFF_DB=$(HANDOFF_DB) CORNER=$* RCX_RULES=$(call corner_rules,$*) CUT_LEF=$(CUT_LEF) OUTPUT_FILE=$@.new)
	mv $@.new $@

# The model's SDC is the functional one without its driving cells.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(BLOCK)_%.lib: $(HANDOFF_WORK)/lib_%.key
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(REPO_DIR)/constraints/func.sdc > $(HANDOFF_WORK)/model_$*.sdc
	$(call run_handoff_script,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/lib_$*.log,\
	  HANDOFF_DB=$(HANDOFF_DB) CORNER=$* BLOCK=$(BLOCK) CELL_LIB=$(call corner_cell_lib,$*) SRAM_LIB=$(SRAM_LIB) \
	  SPEF_FILE=$(HANDOFF_DIR)/$(BLOCK)_$*.spef SDC_FILE=$(HANDOFF_WORK)/model_$*.sdc OUTPUT_FILE=$@.new)
	mv $@.new $@

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The views against each other and the RTL, and the kept bad case, which the
# same check must refuse with each of its planted faults.
CHECK_HANDOFF = $(PYTHON) $(REPO_DIR)/scripts/check_handoff.py --top $(BLOCK) --corners $(HANDOFF_CORNERS) \
	--modes $(HANDOFF_MODES) --physical-cells $(TAP_CELL_NAME) $(FILL_CELLS)

define run_check_handoff
	@mkdir -p $(HANDOFF_WORK)
	@$(CHECK_HANDOFF) --views $(HANDOFF_DIR) --rtl $(REPO_DIR)/rtl/$(BLOCK).sv \
	  --constraints $(REPO_DIR)/constraints > $(HANDOFF_WORK)/check_handoff.txt 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/check_handoff.txt; exit $$status
endef

check_handoff:
	$(run_check_handoff)

HANDOFF_CASE     := $(REPO_DIR)/tests/cases/handoff_bad
HANDOFF_CASE_DIR := $(HANDOFF_WORK)/case

check_handoff_case:
	@rm -rf $(HANDOFF_CASE_DIR)
	@mkdir -p $(HANDOFF_CASE_DIR)
	@cp $(HANDOFF_CASE)/views/* $(HANDOFF_CASE_DIR)/
	@$(PYTHON) $(HANDOFF_CASE)/make_gds.py $(HANDOFF_CASE_DIR)/$(BLOCK).gds
	@$(CHECK_HANDOFF) --views $(HANDOFF_CASE_DIR) --rtl $(HANDOFF_CASE)/rtl.sv \
	  --constraints $(HANDOFF_CASE)/constraints > $(HANDOFF_CASE_DIR)/result.txt 2>&1; \
	  status=$$?; grep -E '^(FAULT|HANDOFF)' $(HANDOFF_CASE_DIR)/result.txt; \
	  unseen=$$(grep -v '^#' $(HANDOFF_CASE)/expected.txt | grep -vxF -f $(HANDOFF_CASE_DIR)/result.txt); \
	  if [ $$status -eq 1 ] && [ -z "$$unseen" ] && grep -q '^HANDOFF CHECK FAILED' $(HANDOFF_CASE_DIR)/result.txt; then \
	    echo "bad hand-off case refused with every planted fault, as it must be"; \
	  else \
	    echo "bad hand-off case not refused as planted; faults not reported:"; echo "$$unseen"; exit 1; \
	  fi
