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
HANDOFF_DB      ?= $(LAYOUT_FINAL_DIR)/final.odb
HANDOFF_GDS     ?= $(LAYOUT_FINAL_DIR)/final.gds
HANDOFF_MODES   := func shift
HANDOFF_OBS     := nwell pwell li1 met1 met2 met3 met4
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
HANDOFF_CELL_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(call corner_cell_lib,$(corner)))

# A timing view is named by mode and corner, such as func_ss_100C_1v60.
view_mode        = $(firstword $(subst _, ,$(1)))
view_corner      = $(patsubst $(call view_mode,$(1))_%,%,$(1))
HANDOFF_VIEW_SETS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# Test pins that shift mode holds by case analysis but that the chip drives
# and times, so the shift models give them arcs.
MODEL_FREE_func  :=
MODEL_FREE_shift := scan_en test_mode

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
HANDOFF_GDS_VIEW := $(HANDOFF_DIR)/$(BLOCK).gds
HANDOFF_LEF      := $(HANDOFF_DIR)/$(BLOCK).lef
HANDOFF_NETLIST  := $(HANDOFF_DIR)/$(BLOCK).v
HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(BLOCK)_$(corner).spef)
HANDOFF_LIBS     := $(foreach set,$(HANDOFF_VIEW_SETS),$(HANDOFF_DIR)/$(BLOCK)_$(set).lib)
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_CHAINS   := $(HANDOFF_DIR)/$(BLOCK)_scan_chains.tsv
HANDOFF_VIEWS    := $(HANDOFF_GDS_VIEW) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_CHAINS) $(HANDOFF_LIBS) \
                    $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff_keys check_handoff check_handoff_case check_handoff_sdc check_handoff_sdc_case \
        check_handoff_models check_handoff_models_case
handoff: $(HANDOFF_VIEWS)
	@status=0; \
	$(MAKE) --no-print-directory check_handoff || status=1; \
	$(MAKE) --no-print-directory check_handoff_sdc || status=1; \
	$(MAKE) --no-print-directory check_handoff_models || status=1; \
	exit $$status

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

# Each view set hashes its own corner and mode, but waits for all of them.
LIB_KEYS := $(foreach set,$(HANDOFF_VIEW_SETS),$(HANDOFF_WORK)/lib_$(set).key)
$(LIB_KEYS): $(HANDOFF_WORK)/lib_%.key: $(HANDOFF_SPEFS) $(HANDOFF_SDCS) handoff_keys
	$(call handoff_key,$(HANDOFF_WORK)/db.key $(HANDOFF_DIR)/$(BLOCK)_$(call view_corner,$*).spef \
	  $(HANDOFF_DIR)/$(call view_mode,$*).sdc $(REPO_DIR)/flow/handoff_liberty.tcl \
	  $(call corner_cell_lib,$(call view_corner,$*)) $(SRAM_LIB),$(HANDOFF_TOOL) $(MODEL_FREE_$(call view_mode,$*)))

SDC_KEYS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode).key)
$(SDC_KEYS): $(HANDOFF_WORK)/sdc_%.key: $(HANDOFF_SPEFS) handoff_keys
	$(call handoff_key,$(HANDOFF_WORK)/db.key $(HANDOFF_SPEFS) $(REPO_DIR)/constraints/$*.sdc $(SDC_HELPER) \
	  $(REPO_DIR)/flow/handoff_sdc.tcl $(HANDOFF_CELL_LIBS) $(SRAM_LIB),$(HANDOFF_TOOL))

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# The flow's final GDS already carries its pin shapes on the drawing
# datatype.
$(HANDOFF_GDS_VIEW): $(HANDOFF_WORK)/gds.key
	cp $(HANDOFF_GDS) $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------
$(HANDOFF_NETLIST): $(HANDOFF_WORK)/netlist.key
	$(call run_handoff_script,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist.log,\
	  HANDOFF_DB=$(HANDOFF_DB) PHYSICAL_CELLS="$(TAP_CELL_NAME) $(FILL_CELLS)" OUTPUT_FILE=$@.new)
	mv $@.new $@

# The scan chains of the layout, flop by flop from scan_in to scan_out
$(HANDOFF_CHAINS): $(LAYOUT_FINAL_DIR)/scan_chains.tsv
	mkdir -p $(@D)
	cp $< $@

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

# The mode's SDCs are written with every corner loaded, so that one reference
# pin serves them all.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc: $(HANDOFF_WORK)/sdc_%.key
	$(call run_handoff_script,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,\
	  HANDOFF_DB=$(HANDOFF_DB) CORNERS="$(HANDOFF_CORNERS)" CELL_LIBS="$(HANDOFF_CELL_LIBS)" SRAM_LIB=$(SRAM_LIB) \
	  SPEF_FILES="$(HANDOFF_SPEFS)" MODE_SDC=$(REPO_DIR)/constraints/$*.sdc OUTPUT_FILE=$@.new)
	mv $@.new $@

# A model's SDC is the mode's hand-off SDC without its driving cells, so
# that no driver delay on a clock port enters the arcs.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(BLOCK)_%.lib: $(HANDOFF_WORK)/lib_%.key
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(HANDOFF_DIR)/$(call view_mode,$*).sdc > $(HANDOFF_WORK)/model_$*.sdc
	$(call run_handoff_script,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/lib_$*.log,\
	  HANDOFF_DB=$(HANDOFF_DB) MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) BLOCK=$(BLOCK) \
	  CELL_LIB=$(call corner_cell_lib,$(call view_corner,$*)) SRAM_LIB=$(SRAM_LIB) \
	  SPEF_FILE=$(HANDOFF_DIR)/$(BLOCK)_$(call view_corner,$*).spef SDC_FILE=$(HANDOFF_WORK)/model_$*.sdc \
	  FREE_PORTS="$(MODEL_FREE_$(call view_mode,$*))" OUTPUT_FILE=$@.new)
	mv $@.new $@

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The views against each other and the RTL, and the kept bad case, which the
# same check must refuse with each of its planted faults.
HANDOFF_SHIFT_PORTS := scan_in scan_out scan_en test_mode
CHECK_HANDOFF = $(PYTHON) $(REPO_DIR)/scripts/check_handoff.py --top $(BLOCK) --corners $(HANDOFF_CORNERS) \
	--modes $(HANDOFF_MODES) --physical-cells $(TAP_CELL_NAME) $(FILL_CELLS) --shift-ports $(HANDOFF_SHIFT_PORTS)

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

# The small top has no scan ports, so its reset stands in for them.
check_handoff_case: HANDOFF_SHIFT_PORTS := rst_n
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

# ----------------------------------------------------------------------------
# Hand-off SDC and models in plain OpenSTA
# ----------------------------------------------------------------------------
# Read as the chip reads them: the hand-off netlist and SPEF with the kit's
# own Liberty files, the SRAM's typical view included. These targets take
# the views as they are and never build them, so that no layout stage starts.
STA              ?= sta
HANDOFF_TIMING    = $(PYTHON) $(REPO_DIR)/scripts/handoff_timing.py --top $(BLOCK) --modes $(HANDOFF_MODES) \
	--corners $(HANDOFF_CORNERS) --cell-lib $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__CORNER.lib \
	--sram-lib $(SRAM_KIT_LIB) --sta $(STA) --jobs $(HANDOFF_THREADS) --cpus $(HANDOFF_CPUS)

# One port of each interface, and the scan ports in shift mode
MODEL_PORTS := --port all 'in_data[0]' setup fabric_clk  --port all 'rsp_data[0]' output fabric_clk \
               --port all 'pix_data[0]' output core_clk  --port all pix_ready setup core_clk \
               --port shift 'scan_in[0]' setup core_clk  --port shift 'scan_out[0]' output core_clk

# The model's tables interpolate over slew and load, which left up to 9 ps
# on the r16 layout.
MODEL_TOLERANCE := 0.020

check_handoff_sdc:
	@$(HANDOFF_TIMING) sdc --views $(HANDOFF_DIR) --out $(HANDOFF_WORK)/sdc_check

check_handoff_models:
	@$(HANDOFF_TIMING) models --views $(HANDOFF_DIR) --out $(HANDOFF_WORK)/models $(MODEL_PORTS) \
	  --tolerance $(MODEL_TOLERANCE)

# The bad SDC names a reference pin that the netlist lacks and leaves two
# ports free. Each finding of expected.txt must appear.
SDC_CASE     := $(REPO_DIR)/tests/cases/handoff_sdc_bad
SDC_CASE_DIR := $(HANDOFF_WORK)/sdc_case

check_handoff_sdc_case:
	@rm -rf $(SDC_CASE_DIR)
	@mkdir -p $(SDC_CASE_DIR)
	@env VIEW="sdc case" NETLIST=$(SDC_CASE)/netlist.v TOP=sdc_case SPEF_FILE=$(SDC_CASE)/parasitics.spef \
	  LIB_FILES=$(call corner_cell_lib,tt_025C_1v80) SDC_FILE=$(SDC_CASE)/func.sdc \
	  $(HANDOFF_PINNED) $(STA) -no_init -no_splash -exit $(REPO_DIR)/scripts/check_handoff_sdc.tcl \
	  > $(SDC_CASE_DIR)/result.txt 2>&1; \
	  status=$$?; grep -E '^(FAULT|HANDOFF)' $(SDC_CASE_DIR)/result.txt; \
	  unseen=$$(grep -v '^#' $(SDC_CASE)/expected.txt | while IFS= read -r line; do \
	    grep -qF -- "$$line" $(SDC_CASE_DIR)/result.txt || echo "$$line"; done); \
	  if [ $$status -eq 1 ] && [ -z "$$unseen" ] && grep -q '^HANDOFF SDC CHECK FAILED' $(SDC_CASE_DIR)/result.txt; then \
	    echo "bad hand-off SDC refused with every planted fault, as it must be"; \
	  else \
	    echo "bad hand-off SDC not refused as planted; findings not reported:"; echo "$$unseen"; exit 1; \
	  fi

# The bad model's setup time on data_in is 1 ns longer than the block's.
MODELS_CASE     := $(REPO_DIR)/tests/cases/handoff_models_bad
MODELS_CASE_DIR := $(HANDOFF_WORK)/models_case

check_handoff_models_case:
	@rm -rf $(MODELS_CASE_DIR)
	@mkdir -p $(HANDOFF_WORK)
	@$(PYTHON) $(REPO_DIR)/scripts/handoff_timing.py models --views $(MODELS_CASE) --top model_case --modes func \
	  --corners tt_025C_1v80 --cell-lib $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__CORNER.lib \
	  --sram-lib $(SRAM_KIT_LIB) --sta $(STA) --jobs $(HANDOFF_THREADS) --cpus $(HANDOFF_CPUS) \
	  --port all data_in setup core_clk --port all data_out output core_clk --tolerance $(MODEL_TOLERANCE) \
	  --out $(MODELS_CASE_DIR) > $(MODELS_CASE_DIR).txt 2>&1; \
	  status=$$?; grep -E '^(FAULT|HANDOFF)' $(MODELS_CASE_DIR).txt; \
	  unseen=$$(grep -v '^#' $(MODELS_CASE)/expected.txt | while IFS= read -r line; do \
	    grep -qF -- "$$line" $(MODELS_CASE_DIR).txt || echo "$$line"; done); \
	  if [ $$status -eq 1 ] && [ -z "$$unseen" ]; then \
	    echo "bad hand-off model refused with its planted fault, as it must be"; \
	  else \
	    echo "bad hand-off model not refused as planted; findings not reported:"; echo "$$unseen"; exit 1; \
	  fi
