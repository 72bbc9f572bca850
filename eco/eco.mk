# ----------------------------------------------------------------------------
# eco.mk  The block's functional ECO flow on a routed layout
# ----------------------------------------------------------------------------
# A functional ECO changes a routed database in place instead of laying the
# block out again. eco/eco_patch.py compares the routed netlist with a netlist
# synthesized from the changed RTL and writes the patch; eco/eco1_layout.tcl,
# written for ECO 1, applies it to the routed database and routes it. Nothing
# is pending by default. An ECO names itself and its changed RTL, a folder
# with every RTL file of the block as changed, or the netlist already
# synthesized from it:
#
#   make functional-eco-final ECO=eco3 ECO_RTL=build/eco3-rtl
#   make functional-eco-patch ECO=eco3 ECO_NETLIST=build/eco3-rtl/synth.v
#
# ECO names the ECO: its folder build/ECO, the prefix of its new cells and
# nets, and its flow variant. Its default in flow/flow.mk is ECO 1's name, so
# a new ECO gives its own. ECO_BASE is the folder of the routed layout to
# change, the block's own by default, with final.v, final.odb, final.def,
# final.sdc, route.sdc and scan_chains.tsv.

ECO_RTL     ?=
ECO_NETLIST ?=
ECO_BASE    ?= $(BLOCK_DIR)

ECO_RTL_FILES      = $(sort $(wildcard $(ECO_RTL)/*.sv))
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(if $(ECO_NETLIST),$(ECO_NETLIST),$(ECO_DIR)/synth.v)
ECO_PATCH         := $(ECO_DIR)/patch/patch.tsv
ECO_FILL_RULES     = $(ECO_DIR)/fill_met1_met4.json
ECO_RESULTS       := $(ORFS_DIR)/results/sky130hd/$(BLOCK)/$(ECO)

.PHONY: functional-eco-synth functional-eco-patch functional-eco-route functional-eco-final eco-patch-cases

ifeq ($(ECO_RTL)$(ECO_NETLIST),)
functional-eco-synth functional-eco-patch functional-eco-route functional-eco-final:
	@echo "eco: no ECO is pending; name one with ECO=NAME and its changed RTL, ECO_RTL=FOLDER or ECO_NETLIST=FILE"
	@exit 1
else

# ----------------------------------------------------------------------------
# Synthesis of the changed RTL
# ----------------------------------------------------------------------------
# Private, so that the prerequisites' keys still hash the block's own RTL.
# A netlist named by ECO_NETLIST is taken as it is.
ifeq ($(ECO_NETLIST),)
$(ECO_DIR)/synth.key: content_keys
	@[ -n "$(ECO_RTL_FILES)" ] || { echo "eco: $(ECO_RTL) holds no RTL file"; exit 1; }
	$(call write_key,$(ECO_RTL_FILES) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS)),$(SYNTH_VERSION) $(DONT_USE_CELLS))

$(ECO_SYNTH_NETLIST): private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): private SYNTH_NETLIST = $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST): private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth.key
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR) $(SRAM_VIEWS)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_KIT_LIB) > $(SRAM_LIB)
	$(run_synthesis)
endif

functional-eco-synth: $(ECO_SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Patch and layout
# ----------------------------------------------------------------------------
# The routed base is the start. The patch is computed from its netlist and
# the changed synthesis, and the layout script applies and routes it.
$(ECO_DIR)/patch.key: $(ECO_SYNTH_NETLIST) $(ECO_BASE)/final.gds content_keys
	$(call write_key,$(ECO_SYNTH_NETLIST) $(ECO_BASE)/final.v $(ECO_BASE)/scan_chains.tsv \
	  $(REPO_DIR)/eco/eco_patch.py $(STD_LIB) $(SRAM_LIB),$(ECO))

$(ECO_PATCH): $(ECO_DIR)/patch.key
	mkdir -p $(@D)
	set -o pipefail; $(PYTHON) eco/eco_patch.py --routed $(ECO_BASE)/final.v --patched $(ECO_SYNTH_NETLIST) \
	  --liberty $(STD_LIB) $(SRAM_LIB) --chains $(ECO_BASE)/scan_chains.tsv --inserted-ports scan_out \
	  --prefix $(ECO)_ --out $@.new --chains-out $(ECO_DIR)/scan_chains.tsv 2>&1 | tee $(ECO_DIR)/patch/patch.log
	mv $@.new $@

# The platform's fill rules without met5, whose fill stays as it is
$(ECO_FILL_RULES): $(FLOW_HOME)/platforms/sky130hd/fill.json
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules["layers"] = {name: layer for name, layer in rules["layers"].items() if name != "met5"}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

$(ECO_DIR)/route.key: $(ECO_PATCH) content_keys
	$(call write_key,$(ECO_PATCH) $(ECO_BASE)/final.def $(ECO_BASE)/final.sdc $(REPO_DIR)/eco/eco1_layout.tcl \
	  $(REPO_DIR)/flow/padding.tcl $(addprefix $(SETUP_DIR)/,layer_rc.tcl rc_slow.tcl rc_fast.tcl),$(LAYOUT_VERSION))

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.key $(ECO_FILL_RULES)
	$(call run_layout_script,eco/eco1_layout.tcl,BASE_DB=$(ECO_BASE)/final.odb PATCH_FILE=$(ECO_PATCH) \
	  SDC_FILE=$(ECO_BASE)/final.sdc \
	  FILL_CELLS="$(FILL_CELLS)" FILL_RULES=$(ECO_FILL_RULES) OUTPUT_DB=$@.new OUTPUT_DEF=$(ECO_DIR)/route.def \
	  OUTPUT_NETS=$(ECO_DIR)/touched_nets.txt) > $(ECO_DIR)/layout.log 2>&1 || { tail -30 $(ECO_DIR)/layout.log; exit 1; }
	grep '^eco:' $(ECO_DIR)/layout.log
	mv $@.new $@

functional-eco-patch: $(ECO_PATCH)
functional-eco-route: $(ECO_DIR)/route.odb

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# The flow's final report, with extraction and drop, and its GDS merge, run
# on the ECO's routed and filled database as a flow variant of its own.
$(ECO_DIR)/final.key: $(ECO_DIR)/route.odb content_keys
	$(call write_key,$(ECO_DIR)/route.def $(ECO_BASE)/route.sdc $(filter-out $(BLOCK_DIR)/%,$(FINAL_INPUTS)),$(LAYOUT_VERSION))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.key
	rm -rf $(ECO_RESULTS) $(ORFS_DIR)/logs/sky130hd/$(BLOCK)/$(ECO) $(ORFS_DIR)/reports/sky130hd/$(BLOCK)/$(ECO) $@
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_DIR)/route.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_BASE)/route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call run_layout_flow,FLOW_VARIANT=$(ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	for kind in odb def v sdc spef; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_DIR)/final.$$kind; done
	klayout -zz -rd in_gds=$(ECO_RESULTS)/6_final.gds -rd out_gds=$@.new -rd top=$(BLOCK) \
	  -r $(REPO_DIR)/flow/gds_pins.py
	mv $@.new $@

functional-eco-final: $(ECO_DIR)/final.gds
endif

# ----------------------------------------------------------------------------
# Bad inputs of the patch generator
# ----------------------------------------------------------------------------
# A small routed netlist and three resynthesized ones. The clean one must
# give the expected patch. One with a register that the routed netlist lacks
# and that replaces none of its registers, and one cut off in its last
# statement, must each be refused on their own line, with no patch written.
ECO_CASE     := $(REPO_DIR)/tests/cases/eco_patch_bad
ECO_CASE_DIR := $(REPO_DIR)/build/eco-patch-cases

# Arguments: netlist, output folder. The exit status is left in $status.
define eco_patch_case
	mkdir -p $(2); \
	$(PYTHON) eco/eco_patch.py --routed $(ECO_CASE)/routed.v --patched $(ECO_CASE)/$(1).v --liberty $(STD_LIB) \
	  --chains $(ECO_CASE)/chains.tsv --inserted-ports scan_out --prefix case_ --out $(2)/patch.tsv \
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
