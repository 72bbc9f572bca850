# ----------------------------------------------------------------------------
# eco2.mk  ECO 2 on the routed release 2.1 layout
# ----------------------------------------------------------------------------
# The frozen RTL, bench and layout scripts stay as they are, so that the flow
# rebuilds the release 2.1 database. ECO 2 patches copies of the RTL, the
# bench and the model under build/eco2 and changes that database on its
# spare cells, in metal alone.

ECO2             := eco2
ECO2_CONFIG      := signoff/saentis_adb_eco2.toml
ECO2_RTL_PATCH   ?= $(REPO_DIR)/eco/rtl.patch
ECO2_TB_PATCH    ?= $(REPO_DIR)/eco/tb.patch
ECO2_RTL_FILES   := $(addprefix $(ECO2_DIR)/rtl/,$(notdir $(RTL_FILES)))
ECO2_TB_SOURCES   = $(ECO2_DIR)/model/adb_model_pkg.sv $(ECO2_DIR)/tb/adb_tb_pkg.sv $(ECO2_DIR)/tb/adb_tb.sv
ECO2_BASE_SHA    := $(REPO_DIR)/eco/base_final_def.sha256

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# The copies are made afresh whenever the frozen sources or a patch change.
# A patch that does not apply exactly stops the build.
ECO2_COPY_INPUTS = $(RTL_FILES) $(sort $(wildcard $(REPO_DIR)/tb/*.sv $(REPO_DIR)/tb/*/*.sv)) \
                   $(REPO_DIR)/model/adb_model_pkg.sv $(ECO2_RTL_PATCH) $(ECO2_TB_PATCH)

define eco2_apply_patch
	patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(2) > $(1)/$(notdir $(2)).log 2>&1 \
	  || { cat $(1)/$(notdir $(2)).log; echo "eco2: $(notdir $(2)) does not apply to the frozen sources"; exit 1; }
endef

$(ECO2_DIR)/copy.key: content_keys
	@mkdir -p $(@D)
	$(call write_key,$(ECO2_COPY_INPUTS),)

$(ECO2_DIR)/copy.done: $(ECO2_DIR)/copy.key
	rm -rf $(ECO2_DIR)/copy $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/model $@
	mkdir -p $(ECO2_DIR)/copy
	cp -r $(REPO_DIR)/rtl $(REPO_DIR)/tb $(REPO_DIR)/model $(ECO2_DIR)/copy/
	$(call eco2_apply_patch,$(ECO2_DIR)/copy,$(ECO2_RTL_PATCH))
	$(if $(wildcard $(ECO2_TB_PATCH)),$(call eco2_apply_patch,$(ECO2_DIR)/copy,$(ECO2_TB_PATCH)))
	mv $(ECO2_DIR)/copy/rtl $(ECO2_DIR)/copy/tb $(ECO2_DIR)/copy/model $(ECO2_DIR)/
	rm -rf $(ECO2_DIR)/copy
	touch $@

.PHONY: eco-copy eco-patch-case
eco-copy: $(ECO2_DIR)/copy.done

# A patch against sources that the frozen RTL does not hold must stop the
# patch step.
ECO2_CASE_DIR := $(REPO_DIR)/build/eco2-patch-case

eco-patch-case:
	@rm -rf $(ECO2_CASE_DIR) $(ECO2_CASE_DIR).log; \
	if $(MAKE) --no-print-directory eco-copy ECO2_DIR=$(ECO2_CASE_DIR) \
	     ECO2_RTL_PATCH=$(REPO_DIR)/tests/cases/eco_patch_stale.patch > $(ECO2_CASE_DIR).log 2>&1; then \
	  echo "FAIL  a stale patch was applied, see $(ECO2_CASE_DIR).log"; exit 1; \
	elif grep -q '^eco2: eco_patch_stale.patch does not apply' $(ECO2_CASE_DIR).log; then \
	  echo "PASS  stale patch refused: $$(grep -m 1 -i 'hunk.*FAILED' $(ECO2_CASE_DIR).log)"; \
	else \
	  echo "FAIL  stale patch case, see $(ECO2_CASE_DIR).log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bench on the patched copies
# ----------------------------------------------------------------------------
# The patched bench runs on the patched RTL, and on the frozen RTL to show
# what release 2.1 does.
.PHONY: eco-sim eco-sim-all eco-sim-verilator eco-sim-frozen eco-sim-frozen-all
eco-sim: $(ECO2_DIR)/copy.done
	@$(MAKE) --no-print-directory sim TB_DIR=build/$(ECO2)/tb-run TB_RTL="$(ECO2_RTL_FILES)" \
	  TB_SOURCES="$(ECO2_TB_SOURCES)"

# The patched bench adds one test, core_reset_stopped, the core reset given
# with fabric_clk stopped.
ECO2_TB_TESTS = $(TB_TESTS) core_reset_stopped

eco-sim-all: $(ECO2_DIR)/copy.done
	@$(MAKE) --no-print-directory sim-all TB_DIR=build/$(ECO2)/tb-run TB_RTL="$(ECO2_RTL_FILES)" \
	  TB_SOURCES="$(ECO2_TB_SOURCES)" TB_TESTS="$(ECO2_TB_TESTS)"

eco-sim-verilator: $(ECO2_DIR)/copy.done
	@$(MAKE) --no-print-directory sim-verilator TB_DIR=build/$(ECO2)/tb-run TB_RTL="$(ECO2_RTL_FILES)" \
	  TB_SOURCES="$(ECO2_TB_SOURCES)" TB_TESTS="$(ECO2_TB_TESTS)"

eco-sim-frozen: $(ECO2_DIR)/copy.done
	@$(MAKE) --no-print-directory sim TB_DIR=build/$(ECO2)/tb-frozen TB_SOURCES="$(ECO2_TB_SOURCES)"

eco-sim-frozen-all: $(ECO2_DIR)/copy.done
	@$(MAKE) --no-print-directory sim-all TB_DIR=build/$(ECO2)/tb-frozen TB_SOURCES="$(ECO2_TB_SOURCES)" \
	  TB_TESTS="$(ECO2_TB_TESTS)"

# Release 2.1 under the patched bench: the core reset with fabric_clk stopped
# must fail on the replayed register writes, the answers sent twice and the
# answers with no request.
ECO2_FROZEN_LOG    = build/$(ECO2)/tb-frozen/core_reset_stopped.log
ECO2_FROZEN_ERRORS = 'register write executed again after the core reset' 'answer sent twice' \
                     'response words with no read outstanding'

.PHONY: eco-frozen-case
eco-frozen-case: $(ECO2_DIR)/copy.done
	@if $(MAKE) --no-print-directory eco-sim-frozen TEST=core_reset_stopped > /dev/null 2>&1; then \
	  echo "FAIL  release 2.1 passed the core reset with fabric_clk stopped"; exit 1; \
	fi; \
	missing=0; \
	for text in $(ECO2_FROZEN_ERRORS); do \
	  if grep -q "ERROR .*$$text" $(ECO2_FROZEN_LOG); then echo "PASS  release 2.1 fails: $$(grep -m 1 "ERROR .*$$text" $(ECO2_FROZEN_LOG) | cut -c 1-120)"; \
	  else echo "FAIL  release 2.1 did not print '$$text', see $(ECO2_FROZEN_LOG)"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ]

# ----------------------------------------------------------------------------
# Synchronizer skew on the patched copies
# ----------------------------------------------------------------------------
# make sync-skew on the patched RTL, bench and model: it must pass there and
# fail on a copy whose response read clear ignores the core's ready status.
.PHONY: eco-sync-skew
eco-sync-skew: $(ECO2_DIR)/copy.done
	@$(MAKE) --no-print-directory sync-skew SKEW_DIR=build/$(ECO2)/sync-skew SKEW_FROM=$(ECO2_DIR) \
	  TB_RTL="$(ECO2_RTL_FILES)"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Private, so that the prerequisites' keys still hash the frozen RTL
ECO2_SYNTH_DIR     := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_DIR)/synth.v

$(ECO2_DIR)/synth.key: $(ECO2_DIR)/copy.done content_keys
	$(call write_key,$(ECO2_RTL_FILES) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS)),$(SYNTH_VERSION) $(DONT_USE_CELLS))

$(ECO2_SYNTH_NETLIST): private SYNTH_DIR = $(ECO2_SYNTH_DIR)
$(ECO2_SYNTH_NETLIST): private SYNTH_NETLIST = $(ECO2_SYNTH_NETLIST)
$(ECO2_SYNTH_NETLIST): private RTL_FILES = $(ECO2_RTL_FILES)
$(ECO2_SYNTH_NETLIST): $(ECO2_DIR)/synth.key
	rm -rf $(ECO2_SYNTH_DIR)
	mkdir -p $(ECO2_SYNTH_DIR) $(SRAM_VIEWS)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_KIT_LIB) > $(SRAM_LIB)
	$(run_synthesis)

.PHONY: eco-synth
eco-synth: $(ECO2_SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------
# The frozen RTL and scripts rebuild release 2.1's layout, whose final DEF
# must equal that of run r27.
.PHONY: eco-base-check
eco-base-check: $(BLOCK_DIR)/final.gds
	@expected=$$(cut -d ' ' -f 1 $(ECO2_BASE_SHA)); actual=$$(sha256sum $(BLOCK_DIR)/final.def | cut -d ' ' -f 1); \
	if [ "$$expected" = "$$actual" ]; then \
	  echo "eco2: the base's final DEF equals r27's (sha256 $$actual)"; \
	else \
	  echo "eco2: the base's final DEF differs from r27's (sha256 $$actual, not $$expected)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The fix on the routed base's spare cells: new connections, the scan chain
# list and the spares used, with the changed nets' wires taken up.
ECO2_LEFS := $(TECH_LEF) $(STD_LEF) $(SRAM_RUN_LEF)

$(ECO2_DIR)/spares.key: $(BLOCK_DIR)/final.gds content_keys
	$(call write_key,$(BLOCK_DIR)/final.def $(BLOCK_DIR)/scan_chains.tsv $(REPO_DIR)/eco/eco2_spares.tcl,$(LAYOUT_VERSION))

$(ECO2_DIR)/patched.def: $(ECO2_DIR)/spares.key
	rm -f $@ $(ECO2_DIR)/scan_chains.tsv $(ECO2_DIR)/spares.tsv $(ECO2_DIR)/changed_nets.txt
	$(call run_layout_script,eco/eco2_spares.tcl,BASE_DB=$(BLOCK_DIR)/final.odb BASE_CHAINS=$(BLOCK_DIR)/scan_chains.tsv \
	  OUTPUT_CHAINS=$(ECO2_DIR)/scan_chains.tsv OUTPUT_SPARES=$(ECO2_DIR)/spares.tsv \
	  OUTPUT_NETS=$(ECO2_DIR)/changed_nets.txt OUTPUT_DEF=$@.new) > $(ECO2_DIR)/spares.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/spares.log; exit 1; }
	grep 'ECO 2:' $(ECO2_DIR)/spares.log
	mv $@.new $@
$(ECO2_DIR)/scan_chains.tsv $(ECO2_DIR)/spares.tsv $(ECO2_DIR)/changed_nets.txt: $(ECO2_DIR)/patched.def

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The changed nets routed on ECO2_ROUTE_LAYERS in a scratch session, and
# spliced into the base's DEF.
ECO2_ROUTE_LAYERS ?= met1-met3

$(ECO2_DIR)/route.key: $(ECO2_DIR)/patched.def content_keys
	$(call write_key,$(ECO2_DIR)/patched.def $(ECO2_DIR)/changed_nets.txt $(REPO_DIR)/eco/eco2_route.tcl \
	  $(REPO_DIR)/eco/def_splice.py $(ECO2_LEFS),$(LAYOUT_VERSION) $(ECO2_ROUTE_LAYERS) $(THREADS))

$(ECO2_DIR)/eco.def: $(ECO2_DIR)/route.key
	rm -f $@ $(ECO2_DIR)/routed.def
	$(call run_layout_script,eco/eco2_route.tcl,LEF_FILES="$(ECO2_LEFS)" INPUT_DEF=$(ECO2_DIR)/patched.def \
	  CHANGED_NETS=$(ECO2_DIR)/changed_nets.txt ROUTE_LAYERS=$(ECO2_ROUTE_LAYERS) REPORT_PREFIX=$(ECO2_DIR)/route \
	  OUTPUT_DEF=$(ECO2_DIR)/routed.def) > $(ECO2_DIR)/route.log 2>&1 || { tail -20 $(ECO2_DIR)/route.log; exit 1; }
	grep -E 'ECO 2:|Total wire length|ANT-000[12]' $(ECO2_DIR)/route.log
	$(PYTHON) eco/def_splice.py --start $(BLOCK_DIR)/final.def --routed $(ECO2_DIR)/routed.def \
	  --nets $(ECO2_DIR)/changed_nets.txt --out $@.new
	mv $@.new $@

.PHONY: eco-route
eco-route: $(ECO2_DIR)/eco.def

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# The flow's final report, with extraction and drop, and its GDS merge, run
# on a database read from the ECO's DEF, as a flow variant of its own.
ECO2_RESULTS := $(ORFS_DIR)/results/sky130hd/$(BLOCK)/$(ECO2)

$(ECO2_DIR)/final.key: $(ECO2_DIR)/eco.def content_keys
	$(call write_key,$(ECO2_DIR)/eco.def $(BLOCK_DIR)/route.sdc $(REPO_DIR)/eco/eco2_database.tcl \
	  $(filter-out $(BLOCK_DIR)/%,$(FINAL_INPUTS)),$(LAYOUT_VERSION))

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.key
	rm -rf $(ECO2_RESULTS) $(ORFS_DIR)/logs/sky130hd/$(BLOCK)/$(ECO2) $(ORFS_DIR)/reports/sky130hd/$(BLOCK)/$(ECO2) $@
	mkdir -p $(ECO2_RESULTS)
	$(call run_layout_script,eco/eco2_database.tcl,LEF_FILES="$(ECO2_LEFS)" INPUT_DEF=$(ECO2_DIR)/eco.def \
	  OUTPUT_DB=$(ECO2_RESULTS)/6_1_fill.odb) > $(ECO2_DIR)/database.log 2>&1 || { tail -20 $(ECO2_DIR)/database.log; exit 1; }
	cp $(BLOCK_DIR)/route.sdc $(ECO2_RESULTS)/5_route.sdc
	$(call run_layout_flow,FLOW_VARIANT=$(ECO2) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	for kind in odb def v sdc spef; do cp $(ECO2_RESULTS)/6_final.$$kind $(ECO2_DIR)/final.$$kind; done
	klayout -zz -rd in_gds=$(ECO2_RESULTS)/6_final.gds -rd out_gds=$@.new -rd top=$(BLOCK) \
	  -r $(REPO_DIR)/flow/gds_pins.py
	mv $@.new $@
$(ECO2_DIR)/final.def $(ECO2_DIR)/final.v $(ECO2_DIR)/final.spef: $(ECO2_DIR)/final.gds

.PHONY: eco-final
eco-final: $(ECO2_DIR)/final.gds
