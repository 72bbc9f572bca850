# ----------------------------------------------------------------------------
# eco.mk  ECO 1 on the routed release 1.1 layout
# ----------------------------------------------------------------------------
# The frozen RTL, bench and layout scripts stay as they are, so that the flow
# rebuilds the release 1.1 database. ECO 1 patches copies of the RTL and the
# bench under build/eco1 and changes that database by a script.

ECO_RTL_PATCH ?= $(REPO_DIR)/eco/rtl.patch
ECO_TB_PATCH  ?= $(REPO_DIR)/eco/tb.patch
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/rtl/,$(notdir $(RTL_FILES)))

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# The copies are made afresh whenever the frozen sources or a patch change.
# A patch that does not apply exactly stops the build.
ECO_COPY_INPUTS = $(RTL_FILES) $(sort $(wildcard $(REPO_DIR)/tb/*.sv $(REPO_DIR)/tb/*/*.sv)) \
                  $(REPO_DIR)/model/adb_model_pkg.sv $(ECO_RTL_PATCH) $(ECO_TB_PATCH)

define apply_patch
	patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(2) > $(1)/$(notdir $(2)).log 2>&1 \
	  || { cat $(1)/$(notdir $(2)).log; echo "eco: $(notdir $(2)) does not apply to the frozen sources"; exit 1; }
endef

$(ECO_DIR)/copy.key: content_keys
	$(call write_key,$(ECO_COPY_INPUTS),)

$(ECO_DIR)/copy.done: $(ECO_DIR)/copy.key
	rm -rf $(ECO_DIR)/copy $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model $@
	mkdir -p $(ECO_DIR)/copy
	cp -r $(REPO_DIR)/rtl $(REPO_DIR)/tb $(REPO_DIR)/model $(ECO_DIR)/copy/
	$(call apply_patch,$(ECO_DIR)/copy,$(ECO_RTL_PATCH))
	$(call apply_patch,$(ECO_DIR)/copy,$(ECO_TB_PATCH))
	mv $(ECO_DIR)/copy/rtl $(ECO_DIR)/copy/tb $(ECO_DIR)/copy/model $(ECO_DIR)/
	rm -rf $(ECO_DIR)/copy
	touch $@

.PHONY: eco-copy eco-patch-case
eco-copy: $(ECO_DIR)/copy.done

# A patch against sources that the frozen RTL does not hold must stop the
# patch step.
eco-patch-case:
	@rm -rf $(ECO_DIR)-patch-case; \
	if $(MAKE) --no-print-directory eco-copy ECO_DIR=$(ECO_DIR)-patch-case \
	     ECO_RTL_PATCH=$(REPO_DIR)/tests/cases/eco_patch_stale.patch > $(ECO_DIR)-patch-case.log 2>&1; then \
	  echo "FAIL  a stale patch was applied, see $(ECO_DIR)-patch-case.log"; exit 1; \
	elif grep -q '^eco: eco_patch_stale.patch does not apply' $(ECO_DIR)-patch-case.log; then \
	  echo "PASS  stale patch refused: $$(grep -m 1 -i 'hunk.*FAILED' $(ECO_DIR)-patch-case.log)"; \
	else \
	  echo "FAIL  stale patch case, see $(ECO_DIR)-patch-case.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bench on the patched copies
# ----------------------------------------------------------------------------
# The patched bench runs on the patched RTL, and on the frozen RTL to show
# what release 1.1 does.
ECO_TB_SOURCES = $(ECO_DIR)/model/adb_model_pkg.sv $(ECO_DIR)/tb/adb_tb_pkg.sv $(ECO_DIR)/tb/adb_tb.sv

.PHONY: eco-sim eco-sim-all eco-sim-frozen eco-sim-verilator
eco-sim: $(ECO_DIR)/copy.done
	@$(MAKE) --no-print-directory sim TB_DIR=build/$(ECO)/tb-run TB_RTL="$(ECO_RTL_FILES)" \
	  TB_SOURCES="$(ECO_TB_SOURCES)"

eco-sim-all: $(ECO_DIR)/copy.done
	@$(MAKE) --no-print-directory sim-all TB_DIR=build/$(ECO)/tb-run TB_RTL="$(ECO_RTL_FILES)" \
	  TB_SOURCES="$(ECO_TB_SOURCES)"

eco-sim-verilator: $(ECO_DIR)/copy.done
	@$(MAKE) --no-print-directory sim-verilator TB_DIR=build/$(ECO)/tb-run TB_RTL="$(ECO_RTL_FILES)" \
	  TB_SOURCES="$(ECO_TB_SOURCES)"

eco-sim-frozen: $(ECO_DIR)/copy.done
	@$(MAKE) --no-print-directory sim TB_DIR=build/$(ECO)/tb-frozen TB_SOURCES="$(ECO_TB_SOURCES)"

# Release 1.1 under the patched bench: the stopped-clock reset must fail on
# in_ready, and with both clocks stopped on stale responses and stale
# execution.
FROZEN_LOG = build/$(ECO)/tb-frozen/stopped_clock_reset.log

.PHONY: eco-frozen-case
eco-frozen-case: $(ECO_DIR)/copy.done
	@if $(MAKE) --no-print-directory eco-sim-frozen TEST=stopped_clock_reset > /dev/null 2>&1; then \
	  echo "FAIL  release 1.1 passed the stopped-clock reset"; exit 1; \
	fi; \
	missing=0; \
	for text in 'A1: in_ready still low' 'B1: in_ready still low' 'B1: stale response word' \
	            'B1: stale ingress word executed'; do \
	  if grep -q "ERROR $$text" $(FROZEN_LOG); then echo "PASS  release 1.1 fails: $$text"; \
	  else echo "FAIL  release 1.1 did not print '$$text', see $(FROZEN_LOG)"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ]

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.key: $(ECO_DIR)/copy.done content_keys
	$(call write_key,$(ECO_RTL_FILES) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS)),$(SYNTH_VERSION) $(DONT_USE_CELLS))

# Private, so that the prerequisites' keys still hash the frozen RTL
$(ECO_SYNTH_NETLIST): private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): private SYNTH_NETLIST = $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST): private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth.key
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(run_synthesis)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Patch and layout
# ----------------------------------------------------------------------------
# The routed release 1.1 database is the start. The patch is computed from it
# and the patched synthesis, and the layout script applies and routes it.
ECO_PATCH     := $(ECO_DIR)/patch/patch.tsv
ECO_FILL_RULES = $(ECO_DIR)/fill_met1_met4.json

$(ECO_DIR)/patch.key: $(ECO_SYNTH_NETLIST) $(BLOCK_DIR)/final.gds content_keys
	$(call write_key,$(ECO_SYNTH_NETLIST) $(BLOCK_DIR)/final.v $(BLOCK_DIR)/scan_chains.tsv \
	  $(REPO_DIR)/eco/eco_patch.py $(STD_LIB) $(SRAM_LIB),)

$(ECO_PATCH): $(ECO_DIR)/patch.key
	mkdir -p $(@D)
	set -o pipefail; $(PYTHON) eco/eco_patch.py --routed $(BLOCK_DIR)/final.v --patched $(ECO_SYNTH_NETLIST) \
	  --liberty $(STD_LIB) $(SRAM_LIB) --chains $(BLOCK_DIR)/scan_chains.tsv --inserted-ports scan_out \
	  --out $@.new --chains-out $(ECO_DIR)/scan_chains.tsv 2>&1 | tee $(ECO_DIR)/patch/patch.log
	mv $@.new $@

# The platform's fill rules without met5, whose fill stays as it is
$(ECO_FILL_RULES): $(FLOW_HOME)/platforms/sky130hd/fill.json
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules["layers"] = {name: layer for name, layer in rules["layers"].items() if name != "met5"}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

$(ECO_DIR)/route.key: $(ECO_PATCH) content_keys
	$(call write_key,$(ECO_PATCH) $(BLOCK_DIR)/final.def $(BLOCK_DIR)/final.sdc $(REPO_DIR)/eco/eco1_layout.tcl \
	  $(REPO_DIR)/flow/padding.tcl $(addprefix $(SETUP_DIR)/,layer_rc.tcl rc_slow.tcl rc_fast.tcl),$(LAYOUT_VERSION))

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.key $(ECO_FILL_RULES)
	$(call run_layout_script,eco/eco1_layout.tcl,BASE_DB=$(BLOCK_DIR)/final.odb PATCH_FILE=$(ECO_PATCH) \
	  SDC_FILE=$(BLOCK_DIR)/final.sdc \
	  FILL_CELLS="$(FILL_CELLS)" FILL_RULES=$(ECO_FILL_RULES) OUTPUT_DB=$@.new OUTPUT_DEF=$(ECO_DIR)/route.def \
	  OUTPUT_NETS=$(ECO_DIR)/touched_nets.txt) > $(ECO_DIR)/layout.log 2>&1 || { tail -30 $(ECO_DIR)/layout.log; exit 1; }
	grep '^eco:' $(ECO_DIR)/layout.log
	mv $@.new $@

.PHONY: eco-patch eco-route
eco-patch: $(ECO_PATCH)
eco-route: $(ECO_DIR)/route.odb

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# The flow's final report, with extraction and drop, and its GDS merge, run
# on the ECO's routed and filled database as a flow variant of its own.
ECO_RESULTS := $(ORFS_DIR)/results/sky130hd/$(BLOCK)/$(ECO)

$(ECO_DIR)/final.key: $(ECO_DIR)/route.odb content_keys
	$(call write_key,$(ECO_DIR)/route.def $(BLOCK_DIR)/route.sdc $(FINAL_INPUTS),$(LAYOUT_VERSION))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.key
	rm -rf $(ECO_RESULTS) $(ORFS_DIR)/logs/sky130hd/$(BLOCK)/$(ECO) $(ORFS_DIR)/reports/sky130hd/$(BLOCK)/$(ECO) $@
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_DIR)/route.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(BLOCK_DIR)/route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call run_layout_flow,FLOW_VARIANT=$(ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	for kind in odb def v sdc spef; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_DIR)/final.$$kind; done
	klayout -zz -rd in_gds=$(ECO_RESULTS)/6_final.gds -rd out_gds=$@.new -rd top=$(BLOCK) \
	  -r $(REPO_DIR)/flow/gds_pins.py
	mv $@.new $@

.PHONY: eco-final
eco-final: $(ECO_DIR)/final.gds

# ----------------------------------------------------------------------------
# Bad inputs of the patch generator
# ----------------------------------------------------------------------------
# A small routed netlist and three resynthesized ones. The clean one must
# give the expected patch; one with a register that the routed netlist lacks and that
# replaces none of its registers, and one cut off before its end, must each
# be refused on their own line.
ECO_CASE     := $(REPO_DIR)/tests/cases/eco_patch_bad
ECO_CASE_DIR := $(REPO_DIR)/build/eco-patch-cases

.PHONY: eco-patch-cases

# Arguments: netlist, output folder. The exit status is left in $status.
define eco_patch_case
	mkdir -p $(2); \
	$(PYTHON) eco/eco_patch.py --routed $(ECO_CASE)/routed.v --patched $(ECO_CASE)/$(1).v --liberty $(STD_LIB) \
	  --chains $(ECO_CASE)/chains.tsv --inserted-ports scan_out --out $(2)/patch.tsv \
	  --chains-out $(2)/scan_chains.tsv > $(2)/result.txt 2>&1; status=$$?
endef

eco-patch-cases:
	@rm -rf $(ECO_CASE_DIR); failed=0; \
	$(call eco_patch_case,patched,$(ECO_CASE_DIR)/patched); \
	if [ $$status -eq 0 ] && grep -v '^#' $(ECO_CASE_DIR)/patched/patch.tsv | cmp -s - $(ECO_CASE)/expected_patch.tsv; then \
	  echo "PASS  clean resynthesized netlist patched: $$(tail -1 $(ECO_CASE_DIR)/patched/result.txt)"; \
	else \
	  echo "FAIL  clean resynthesized netlist not patched as expected, see $(ECO_CASE_DIR)/patched"; failed=1; \
	fi; \
	for entry in 'missing_register:register u_ctl.armed$$_DFF_PP0_ of the patched netlist is not in the routed netlist' \
	             'truncated:truncated.v does not run from module to endmodule: the netlist is cut short'; do \
	  case=$${entry%%:*}; text=$${entry#*:}; \
	  $(call eco_patch_case,$$case,$(ECO_CASE_DIR)/$$case); \
	  if [ $$status -eq 1 ] && grep -qF -- "$$text" $(ECO_CASE_DIR)/$$case/result.txt \
	     && [ ! -e $(ECO_CASE_DIR)/$$case/patch.tsv ]; then \
	    echo "PASS  $$case refused: $$(tail -1 $(ECO_CASE_DIR)/$$case/result.txt)"; \
	  else \
	    echo "FAIL  $$case not refused with '$$text' (exit $$status), see $(ECO_CASE_DIR)/$$case"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
