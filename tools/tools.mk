# ----------------------------------------------------------------------------
# tools.mk  Tool commands and their recipes
# ----------------------------------------------------------------------------
# gatesyn synthesizes, laypnr runs the layout flow and its scripts, eqcheck
# proves the placed netlist against the RTL. Runs are pinned to THREADS cores.

GATESYN        ?= gatesyn
LAYPNR         ?= /usr/local/bin/laypnr
EQCHECK        ?= eqcheck
THREADS        ?= 8
PIN_CPUS       ?= 0-$(shell expr $(THREADS) - 1)
PINNED         := taskset -c $(PIN_CPUS)

SYNTH_SCRIPT   := $(CURDIR)/tools/synth.tcl
SYNTH_VERSION  := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
define run_synthesis
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(STD_LIB) $(SRAM_LIB)" \
	SYNTH_LEFS="$(TECH_LEF) $(STD_LEF) $(SRAM_LEF)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_TIE_HIGH="$(TIEHI_CELL_AND_PORT)" \
	SYNTH_TIE_LOW="$(TIELO_CELL_AND_PORT)" \
	SYNTH_TOP=$(BLOCK) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(REPO_DIR)/constraints/func.sdc \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_REPORTS=$(SYNTH_DIR) \
	SYNTH_NETLIST=$(SYNTH_DIR)/$(BLOCK).v \
	$(PINNED) $(GATESYN) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^area|worst slack' $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/$(BLOCK).v $(SYNTH_NETLIST)
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The ORFS make flow with laypnr in place of openroad. Its own stage steps
# (do-*) are called, since flow.mk decides what needs to run.
#
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, so
# the fabric clock's tree is held to the skew budget of 0.45 ns and to slews
# of 0.25 ns at the slow corner, which keeps the typical corner under the
# 150 ps sign-off limit. Inverters are left out of its trees.
TREE_BUILDER_BOUNDS = -no_inverters -max_skew 0.45 -max_slew 0.25

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(REPO_DIR)/flow/config.mk \
	TREE_BUILDER_BOUNDS="$(TREE_BUILDER_BOUNDS)" \
	WORK_HOME=$(ORFS_DIR) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	REPO_DIR=$(REPO_DIR) BLOCK_DIR=$(BLOCK_DIR) SETUP_DIR=$(SETUP_DIR) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) SRAM_VIEWS=$(SRAM_VIEWS) RTL_FILES="$(RTL_FILES)"

define run_layout_flow
	$(PINNED) $(LAYOUT_FLOW) $(1)
endef

# One of the flow's own scripts in a session of its own; the words after the
# script are set in its environment.
define run_layout_script
	cd $(REPO_DIR) && env REPO_DIR=$(REPO_DIR) BLOCK_DIR=$(BLOCK_DIR) SETUP_DIR=$(SETUP_DIR) \
	  SRAM_NAME=$(SRAM_NAME) SRAM_LIB=$(SRAM_LIB) STD_LIB=$(STD_LIB) FAST_STD_LIB=$(FAST_STD_LIB) \
	  LAYER_PARASITICS_FILE=$(LAYER_PARASITICS_FILE) REPORT_DIR=$(REPORT_DIR) \
	  $(2) $(PINNED) $(LAYPNR) -threads $(THREADS) -exit $(1)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# eqcheck refuses inputs in its working folder and paths through a link, so
# it runs in the real folder with its inputs one folder below. The placed
# netlist leaves out the taps, and a copy drops the scan outputs, which the
# reference leaves out too; scan is held off by scan_en = 0. Registers are
# paired one to one, with all pins equal, from any start state; an x of the
# RTL is matched exactly.
EQCHECK_DIR = $(realpath $(BLOCK_DIR))/eqcheck

define run_equivalence
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(call run_layout_script,flow/write_netlist.tcl,INPUT_DB=$(BLOCK_DIR)/place.odb PHYSICAL_CELLS="$(TAP_CELL_NAME) $(FILL_CELLS)" OUTPUT_NETLIST=$(EQCHECK_DIR)/in/place_scan.v)
	perl -0777 -pe 's/,\s*scan_out\);/);/; s/\n\s*scan_out,//; s/^(\s*)output \[7:0\] scan_out;/$$1wire [7:0] scan_out;/m' \
	    $(EQCHECK_DIR)/in/place_scan.v > $(EQCHECK_DIR)/in/place.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	cp $(realpath $(STD_LIB)) $(EQCHECK_DIR)/in/cells.lib
	cp $(realpath $(SRAM_LIB)) $(EQCHECK_DIR)/in/sram.lib
	$(GATESYN) ref --top $(BLOCK) --lib $(EQCHECK_DIR)/in/cells.lib --lib $(EQCHECK_DIR)/in/sram.lib \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/place.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(BLOCK)'" \
	  "verilog_design2_top: '$(BLOCK)'" \
	  "liberty_files: ['in/cells.lib', 'in/sram.lib']" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'fabric_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "registers: paired" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(PINNED) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

#------------------------------------------------------------------------------
# Tool presence
#------------------------------------------------------------------------------
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "team tools: $(SYNTH_VERSION); $(LAYOUT_VERSION); $$($(EQCHECK) --version); $(SIM_VERSION)"
