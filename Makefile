#==============================================================================
# Makefile  Build, test and sign-off of saentis_adb
#==============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := help

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/saentis_adb.toml
SIGNOFF_JOBS ?= 8
export PDK_ROOT FLOW_HOME

#------------------------------------------------------------------------------
# Technology set-up
#------------------------------------------------------------------------------
# Written afresh from the installed kit whenever the generator changes or the
# build folder is new.
SETUP_DIR    := $(CURDIR)/build/setup

$(SETUP_DIR)/setup.mk: flow/setup/tech_setup.py
	$(PYTHON) flow/setup/tech_setup.py --pdk-root $(PDK_ROOT) --out $(SETUP_DIR)

.PHONY: setup
setup: $(SETUP_DIR)/setup.mk

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/handoff.mk
include tools/checks.mk
include tb/tb.mk

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
# Each partial run gets its own folder, since a run empties its folder first.
.PHONY: signoff-function signoff-early signoff signoff-slack signoff-quick

signoff-function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-function

signoff-early: $(BLOCK_DIR)/place.def
	$(SIGNOFF) run $(CONFIG) --early $(BLOCK_DIR)/place.def --out build/signoff-early

# Timing and limits alone, between layouts
signoff-slack: $(BLOCK_DIR)/final.gds
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out build/signoff-slack

# The sign-off command, then the project's own checks of what it does not
# measure, each run even when an earlier one fails. The release runs the
# same with the release bars, and records its figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: $(BLOCK_DIR)/final.gds
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release --record"

OWN_CHECKS := check_clock scan-shift-final four-state-final handoff check_handoff rc-correlation margin-coverage

.PHONY: signoff-own scan-shift-final four-state-final rc-correlation margin-coverage
signoff-own:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift CHECK_DB=$(BLOCK_DIR)/final.odb

four-state-final:
	$(MAKE) --no-print-directory four-state CHECK_DB=$(BLOCK_DIR)/final.odb

# The set-up's slow-corner layer RC against the parasitics of the last full
# sign-off run, on the same layout.
rc-correlation:
	$(PYTHON) scripts/rc_correlation.py --corner slow --design $(BLOCK_DIR)/final.def \
	  --lef $(TECH_LEF) $(STD_LEF) $(SRAM_VIEWS)/$(SRAM_NAME).lef --sdc constraints/func.sdc \
	  --liberty $(STD_LIB) $(SRAM_LIB) --spef build/signoff/saentis_adb/parasitics/ss_100C_1v60.spef \
	  --threads 4 --out build/rc-correlation

# The stage slacks of this layout join the table as its last row, unless the
# table already ends with them, and the last three runs are judged.
MARGIN_DIR := build/margin-coverage

margin-coverage:
	mkdir -p $(MARGIN_DIR)
	$(PYTHON) scripts/margin_coverage.py row this_layout --flow-logs $(ORFS_DIR)/logs/sky130hd/$(BLOCK)/base \
	  --signoff-report build/signoff/$(BLOCK)/report.json > $(MARGIN_DIR)/this_layout.tsv
	cp runs/stage_wns.tsv $(MARGIN_DIR)/stage_wns.tsv
	if [ "$$(tail -1 runs/stage_wns.tsv | cut -f2-)" != "$$(cut -f2- $(MARGIN_DIR)/this_layout.tsv)" ]; then \
	  cat $(MARGIN_DIR)/this_layout.tsv >> $(MARGIN_DIR)/stage_wns.tsv; fi
	$(PYTHON) scripts/margin_coverage.py check --runs $(MARGIN_DIR)/stage_wns.tsv

#------------------------------------------------------------------------------
# Layout picture
#------------------------------------------------------------------------------
PICTURE_DEF ?= $(BLOCK_DIR)/final.def
PICTURE     ?= build/saentis_adb/final.png

.PHONY: picture
picture:
	TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) LAYOUT_DEF=$(PICTURE_DEF) PICTURE=$(PICTURE) \
	  klayout -zz -r scripts/layout_picture.py

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------
# Every step runs even when an earlier one fails, and the closing line counts
# them.
CI_STEPS := check-tools signoff-function sim-cases place check_floorplan check_floorplan_case check_clock_case \
            scan-shift four-state check_handoff_case equivalence signoff-early

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

#------------------------------------------------------------------------------
# Help
#------------------------------------------------------------------------------
.PHONY: help
help:
	@echo "make sim TEST=name | sim-all | sim-verilator   testbench runs"
	@echo "make synth | floorplan | place | equivalence       flow stages"
	@echo "make cts | grt | route | final                    layout stages to GDS"
	@echo "make check_floorplan | signoff-early             placed-design checks"
	@echo "make check_clock [CLOCK_STAGE=cts] | check_clock_case   clock tree check"
	@echo "make scan-shift | four-state                    own netlist checks"
	@echo "make scan-shift-cases | four-state-case         their bad inputs"
	@echo "make signoff-function | signoff-slack | signoff  sign-off runs"
	@echo "make ci                                          what CI runs"
