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

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# The layout is signed off with core_clk at 80 MHz, the specification's grade,
# and at 90 MHz. A constraint set is a mode's SDC at one grade's core period.
# The 80 MHz sets keep the names of earlier releases and the 90 MHz sets take
# the suffix 90. Every session that reads a set is given its CORE_PERIOD,
# because the flow exports the 90 MHz period to all recipes.
HANDOFF_SETS := func func90 shift shift90
SET_func     := func  12.5
SET_func90   := func  11.111
SET_shift    := shift 12.5
SET_shift90  := shift 11.111
set_mode      = $(word 1,$(SET_$(1)))
set_period    = $(word 2,$(SET_$(1)))

# Function mode has models at each grade. In shift mode the grade moves only
# the reset and crossing bounds, which give a model no arc, so one set of
# shift models, made from the 80 MHz set, serves both grades. The models
# check holds it against the block under each grade's shift SDC.
HANDOFF_MODEL_SETS  := func func90 shift
MODEL_GRADES_func   := the 80 MHz grade
MODEL_GRADES_func90 := the 90 MHz grade
MODEL_GRADES_shift  := the 80 and 90 MHz grades
MODEL_CHECKS        := func:func func90:func90 shift:shift shift:shift90

# A timing view is named by model set and corner, such as func90_ss_100C_1v60.
view_set         = $(firstword $(subst _, ,$(1)))
view_corner      = $(patsubst $(call view_set,$(1))_%,%,$(1))
view_mode        = $(call set_mode,$(call view_set,$(1)))
view_period      = $(call set_period,$(call view_set,$(1)))
HANDOFF_VIEW_SETS := $(foreach set,$(HANDOFF_MODEL_SETS),$(foreach corner,$(HANDOFF_CORNERS),$(set)_$(corner)))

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
HANDOFF_SDCS     := $(foreach set,$(HANDOFF_SETS),$(HANDOFF_DIR)/$(set).sdc)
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

# Each view set hashes its own corner and constraint set, but waits for all
# of them.
LIB_KEYS := $(foreach set,$(HANDOFF_VIEW_SETS),$(HANDOFF_WORK)/lib_$(set).key)
$(LIB_KEYS): $(HANDOFF_WORK)/lib_%.key: $(HANDOFF_SPEFS) $(HANDOFF_SDCS) handoff_keys
	$(call handoff_key,$(HANDOFF_WORK)/db.key $(HANDOFF_DIR)/$(BLOCK)_$(call view_corner,$*).spef \
	  $(HANDOFF_DIR)/$(call view_set,$*).sdc $(REPO_DIR)/flow/handoff_liberty.tcl \
	  $(call corner_cell_lib,$(call view_corner,$*)) $(SRAM_LIB),$(HANDOFF_TOOL) $(MODEL_FREE_$(call view_mode,$*)) \
	  CORE_PERIOD=$(call view_period,$*) $(MODEL_GRADES_$(call view_set,$*)))

SDC_KEYS := $(foreach set,$(HANDOFF_SETS),$(HANDOFF_WORK)/sdc_$(set).key)
$(SDC_KEYS): $(HANDOFF_WORK)/sdc_%.key: $(HANDOFF_SPEFS) handoff_keys
	$(call handoff_key,$(HANDOFF_WORK)/db.key $(HANDOFF_SPEFS) $(REPO_DIR)/constraints/$(call set_mode,$*).sdc \
	  $(SDC_HELPER) $(REPO_DIR)/flow/handoff_sdc.tcl $(HANDOFF_CELL_LIBS) $(SRAM_LIB),$(HANDOFF_TOOL) \
	  CORE_PERIOD=$(call set_period,$*))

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

# The SDCs are written with every corner loaded, so that one reference pin
# serves them all.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc: $(HANDOFF_WORK)/sdc_%.key
	$(call run_handoff_script,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,\
	  CORE_PERIOD=$(call set_period,$*) SET=$* HANDOFF_DB=$(HANDOFF_DB) CORNERS="$(HANDOFF_CORNERS)" \
	  CELL_LIBS="$(HANDOFF_CELL_LIBS)" SRAM_LIB=$(SRAM_LIB) SPEF_FILES="$(HANDOFF_SPEFS)" \
	  MODE_SDC=$(REPO_DIR)/constraints/$(call set_mode,$*).sdc OUTPUT_FILE=$@.new)
	mv $@.new $@

# A model's SDC is its set's hand-off SDC without the driving cells, so that
# no driver delay on a clock port enters the arcs.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(BLOCK)_%.lib: $(HANDOFF_WORK)/lib_%.key
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(HANDOFF_DIR)/$(call view_set,$*).sdc > $(HANDOFF_WORK)/model_$*.sdc
	$(call run_handoff_script,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/lib_$*.log,\
	  CORE_PERIOD=$(call view_period,$*) HANDOFF_DB=$(HANDOFF_DB) SET=$(call view_set,$*) MODE=$(call view_mode,$*) \
	  GRADES="$(MODEL_GRADES_$(call view_set,$*))" CORNER=$(call view_corner,$*) BLOCK=$(BLOCK) \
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
HANDOFF_SET_WORDS    = $(foreach set,$(HANDOFF_SETS),--set $(set) $(SET_$(set)))
CHECK_HANDOFF = $(PYTHON) $(REPO_DIR)/scripts/check_handoff.py --top $(BLOCK) --corners $(HANDOFF_CORNERS) \
	$(HANDOFF_SET_WORDS) --model-sets $(HANDOFF_MODEL_SETS) --physical-cells $(TAP_CELL_NAME) $(FILL_CELLS) \
	--shift-ports $(HANDOFF_SHIFT_PORTS)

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
HANDOFF_TIMING    = $(PYTHON) $(REPO_DIR)/scripts/handoff_timing.py --top $(BLOCK) \
	$(foreach set,$(HANDOFF_SETS),--set $(set) $(call set_mode,$(set))) \
	--corners $(HANDOFF_CORNERS) --cell-lib $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__CORNER.lib \
	--sram-lib $(SRAM_KIT_LIB) --sta $(STA) --jobs $(HANDOFF_THREADS) --cpus $(HANDOFF_CPUS)

# The periods that each set must give its clocks. Shift mode runs both
# clocks at 20 MHz at either grade.
set_clocks_func  = core_clk:$(call set_period,$(1)) fabric_clk:20.0
set_clocks_shift = core_clk:50.0 fabric_clk:50.0
SDC_PERIODS      = $(foreach set,$(HANDOFF_SETS),$(foreach clock,$(call set_clocks_$(call set_mode,$(set)),$(set)),\
                   --clock-period $(set) $(subst :, ,$(clock))))

# One port of each interface, and the scan ports in shift mode
MODEL_PORTS := --port all 'in_data[0]' setup fabric_clk  --port all 'rsp_data[0]' output fabric_clk \
               --port all 'pix_data[0]' output core_clk  --port all pix_ready setup core_clk \
               --port shift 'scan_in[0]' setup core_clk  --port shift 'scan_out[0]' output core_clk

# The model's tables interpolate over slew and load, which left up to 9 ps
# on the r16 layout.
MODEL_TOLERANCE := 0.020

check_handoff_sdc:
	@$(HANDOFF_TIMING) sdc --views $(HANDOFF_DIR) --out $(HANDOFF_WORK)/sdc_check $(SDC_PERIODS)

check_handoff_models:
	@$(HANDOFF_TIMING) models --views $(HANDOFF_DIR) --out $(HANDOFF_WORK)/models $(MODEL_PORTS) \
	  $(foreach check,$(MODEL_CHECKS),--model $(subst :, ,$(check))) --tolerance $(MODEL_TOLERANCE)

# The bad SDC names a reference pin that the netlist lacks, leaves two ports
# free and takes its period from CORE_PERIOD. Each finding of expected.txt
# must appear.
SDC_CASE     := $(REPO_DIR)/tests/cases/handoff_sdc_bad
SDC_CASE_DIR := $(HANDOFF_WORK)/sdc_case

check_handoff_sdc_case:
	@rm -rf $(SDC_CASE_DIR)
	@mkdir -p $(SDC_CASE_DIR)
	@env -u CORE_PERIOD VIEW="sdc case" NETLIST=$(SDC_CASE)/netlist.v TOP=sdc_case SPEF_FILE=$(SDC_CASE)/parasitics.spef \
	  LIB_FILES=$(call corner_cell_lib,tt_025C_1v80) SDC_FILE=$(SDC_CASE)/func.sdc CLOCK_PERIODS="core_clk 11.111" \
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
	@$(PYTHON) $(REPO_DIR)/scripts/handoff_timing.py models --views $(MODELS_CASE) --top model_case --set func func \
	  --model func func --corners tt_025C_1v80 --cell-lib $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__CORNER.lib \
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
