# ----------------------------------------------------------------------------
# spare_eco.mk  Metal-only ECO on a routed layout's spare cells
# ----------------------------------------------------------------------------
# A netlist change script (SPARE_ECO_SCRIPT) takes spare cells of the
# block's routed layout by query and writes the new connections, the scan
# chain list, the spares used and the changed nets. The changed nets are
# then routed in a scratch session with every other net held as special
# wiring, spliced into the base's DEF, and the flow's final report and GDS
# merge run on the result. ECO 2's change of release 2.1's layout
# (eco/eco2_spares.tcl) is the worked example, and it fits that layout alone.

SPARE_ECO        ?= spare_eco
SPARE_ECO_DIR    := $(REPO_DIR)/build/$(SPARE_ECO)
SPARE_ECO_SCRIPT ?=
SPARE_ECO_LAYERS ?= met1-met3
SPARE_ECO_LEFS   := $(TECH_LEF) $(STD_LEF) $(SRAM_RUN_LEF)
SPARE_ECO_RESULTS = $(ORFS_DIR)/results/sky130hd/$(BLOCK)/$(SPARE_ECO)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
$(SPARE_ECO_DIR)/spares.key: $(BLOCK_DIR)/final.gds content_keys
	@test -n "$(SPARE_ECO_SCRIPT)" || { echo "spare ECO: SPARE_ECO_SCRIPT names no netlist change"; exit 1; }
	$(call write_key,$(BLOCK_DIR)/final.def $(BLOCK_DIR)/scan_chains.tsv $(REPO_DIR)/$(SPARE_ECO_SCRIPT),$(LAYOUT_VERSION))

$(SPARE_ECO_DIR)/patched.def: $(SPARE_ECO_DIR)/spares.key
	rm -f $@ $(SPARE_ECO_DIR)/scan_chains.tsv $(SPARE_ECO_DIR)/spares.tsv $(SPARE_ECO_DIR)/changed_nets.txt
	$(call run_layout_script,$(SPARE_ECO_SCRIPT),BASE_DB=$(BLOCK_DIR)/final.odb BASE_CHAINS=$(BLOCK_DIR)/scan_chains.tsv \
	  OUTPUT_CHAINS=$(SPARE_ECO_DIR)/scan_chains.tsv OUTPUT_SPARES=$(SPARE_ECO_DIR)/spares.tsv \
	  OUTPUT_NETS=$(SPARE_ECO_DIR)/changed_nets.txt OUTPUT_DEF=$@.new) > $(SPARE_ECO_DIR)/spares.log 2>&1 \
	  || { tail -20 $(SPARE_ECO_DIR)/spares.log; exit 1; }
	mv $@.new $@
$(SPARE_ECO_DIR)/scan_chains.tsv $(SPARE_ECO_DIR)/spares.tsv $(SPARE_ECO_DIR)/changed_nets.txt: $(SPARE_ECO_DIR)/patched.def

# ----------------------------------------------------------------------------
# Routing and splice
# ----------------------------------------------------------------------------
$(SPARE_ECO_DIR)/route.key: $(SPARE_ECO_DIR)/patched.def content_keys
	$(call write_key,$(SPARE_ECO_DIR)/patched.def $(SPARE_ECO_DIR)/changed_nets.txt $(REPO_DIR)/eco/spare_route.tcl \
	  $(REPO_DIR)/eco/def_splice.py $(SPARE_ECO_LEFS),$(LAYOUT_VERSION) $(SPARE_ECO_LAYERS) $(THREADS))

$(SPARE_ECO_DIR)/eco.def: $(SPARE_ECO_DIR)/route.key
	rm -f $@ $(SPARE_ECO_DIR)/routed.def
	$(call run_layout_script,eco/spare_route.tcl,LEF_FILES="$(SPARE_ECO_LEFS)" INPUT_DEF=$(SPARE_ECO_DIR)/patched.def \
	  CHANGED_NETS=$(SPARE_ECO_DIR)/changed_nets.txt ROUTE_LAYERS=$(SPARE_ECO_LAYERS) \
	  REPORT_PREFIX=$(SPARE_ECO_DIR)/route OUTPUT_DEF=$(SPARE_ECO_DIR)/routed.def) > $(SPARE_ECO_DIR)/route.log 2>&1 \
	  || { tail -20 $(SPARE_ECO_DIR)/route.log; exit 1; }
	grep -E 'Spare ECO:|Total wire length|ANT-000[12]' $(SPARE_ECO_DIR)/route.log
	$(PYTHON) eco/def_splice.py --start $(BLOCK_DIR)/final.def --routed $(SPARE_ECO_DIR)/routed.def \
	  --nets $(SPARE_ECO_DIR)/changed_nets.txt --out $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# The flow's final report and GDS merge on a database read from the ECO's
# DEF, as a flow variant of its own.
$(SPARE_ECO_DIR)/final.key: $(SPARE_ECO_DIR)/eco.def content_keys
	$(call write_key,$(SPARE_ECO_DIR)/eco.def $(BLOCK_DIR)/route.sdc $(REPO_DIR)/eco/spare_database.tcl \
	  $(filter-out $(BLOCK_DIR)/%,$(FINAL_INPUTS)),$(LAYOUT_VERSION))

$(SPARE_ECO_DIR)/final.gds: $(SPARE_ECO_DIR)/final.key
	rm -rf $(SPARE_ECO_RESULTS) $(ORFS_DIR)/logs/sky130hd/$(BLOCK)/$(SPARE_ECO) $(ORFS_DIR)/reports/sky130hd/$(BLOCK)/$(SPARE_ECO) $@
	mkdir -p $(SPARE_ECO_RESULTS)
	$(call run_layout_script,eco/spare_database.tcl,LEF_FILES="$(SPARE_ECO_LEFS)" INPUT_DEF=$(SPARE_ECO_DIR)/eco.def \
	  OUTPUT_DB=$(SPARE_ECO_RESULTS)/6_1_fill.odb) > $(SPARE_ECO_DIR)/database.log 2>&1 \
	  || { tail -20 $(SPARE_ECO_DIR)/database.log; exit 1; }
	cp $(BLOCK_DIR)/route.sdc $(SPARE_ECO_RESULTS)/5_route.sdc
	$(call run_layout_flow,FLOW_VARIANT=$(SPARE_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	for kind in odb def v sdc spef; do cp $(SPARE_ECO_RESULTS)/6_final.$$kind $(SPARE_ECO_DIR)/final.$$kind; done
	klayout -zz -rd in_gds=$(SPARE_ECO_RESULTS)/6_final.gds -rd out_gds=$@.new -rd top=$(BLOCK) \
	  -r $(REPO_DIR)/flow/gds_pins.py
	mv $@.new $@

.PHONY: spare-eco-route spare-eco-final
spare-eco-route: $(SPARE_ECO_DIR)/eco.def
spare-eco-final: $(SPARE_ECO_DIR)/final.gds
