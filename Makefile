#==============================================================================
# Makefile  Build, test and sign-off of saentis_adb
#==============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := help

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/saentis_adb_90.toml
CONFIG_80    := signoff/saentis_adb.toml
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

.PHONY: setup setup-check setup-check-case setup-guard-case
setup: $(SETUP_DIR)/setup.mk

# The generator is run from an empty folder into a fresh one, and every file
# must equal the build's copy. setup.mk names its own folder, so that path
# is replaced by SETUP_DIR on both sides before the comparison. The build's
# copy is left as it is, so that it can be found stale.
SETUP_CHECK_AGAINST ?= $(SETUP_DIR)

setup-check:
	@fresh=$$(mktemp -d); status=0; \
	mkdir $$fresh/run $$fresh/compare; \
	( cd $$fresh/run && $(PYTHON) $(CURDIR)/flow/setup/tech_setup.py --pdk-root $(PDK_ROOT) --out $$fresh/setup ) \
	  || status=1; \
	for side in setup:$$fresh/setup build:$(SETUP_CHECK_AGAINST); do \
	  name=$${side%%:*}; folder=$${side#*:}; mkdir $$fresh/compare/$$name; \
	  [ -d $$folder ] || { echo "setup-check: no folder $$folder"; status=1; continue; }; \
	  for file in $$(find $$folder -maxdepth 1 -type f -printf '%f\n'); do \
	    sed "s|$$folder/|SETUP_DIR/|g" $$folder/$$file > $$fresh/compare/$$name/$$file; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then \
	  diff -r $$fresh/compare/setup $$fresh/compare/build && \
	    echo "setup-check: $$(ls $$fresh/compare/setup | wc -l) files equal to $(patsubst $(CURDIR)/%,%,$(SETUP_CHECK_AGAINST))" \
	    || status=1; \
	fi; \
	rm -rf $$fresh; \
	[ $$status -eq 0 ] && echo "SETUP CHECK PASS" || { echo "SETUP CHECK FAIL"; exit 1; }

# A copy of the set-up with the fast corner's met1 capacitance changed must
# be refused on that line.
SETUP_CASE_DIR := $(CURDIR)/build/setup-check-case

setup-check-case:
	rm -rf $(SETUP_CASE_DIR)
	mkdir -p $(SETUP_CASE_DIR)
	$(PYTHON) flow/setup/tech_setup.py --pdk-root $(PDK_ROOT) --out $(SETUP_CASE_DIR)/setup > /dev/null
	patch -s -d $(SETUP_CASE_DIR)/setup -p1 < tests/cases/setup_fast_met1.patch
	@$(MAKE) --no-print-directory setup-check SETUP_CHECK_AGAINST=$(SETUP_CASE_DIR)/setup \
	  > $(SETUP_CASE_DIR)/result.txt 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^> set_layer_rc -corner fast -layer met1 ' $(SETUP_CASE_DIR)/result.txt \
	   && grep -q '^SETUP CHECK FAIL' $(SETUP_CASE_DIR)/result.txt; then \
	  echo "PASS  changed fast-corner met1 capacitance refused"; \
	else \
	  echo "FAIL  changed set-up not found, see $(SETUP_CASE_DIR)/result.txt"; exit 1; \
	fi

# The slow corner must keep at least the stock resistance and wire delay of
# each layer. A stock platform whose met3 capacitance is raised to 0.40 fF/um,
# so that its wire delay passes the set-up's, must stop the generator on met3.
SETUP_GUARD_DIR := $(CURDIR)/build/setup-guard-case

.PHONY: setup-guard-case
setup-guard-case:
	rm -rf $(SETUP_GUARD_DIR)
	mkdir -p $(SETUP_GUARD_DIR)/flow/platforms/sky130hd
	for entry in $(FLOW_HOME)/platforms/sky130hd/*; do \
	  ln -s $$entry $(SETUP_GUARD_DIR)/flow/platforms/sky130hd/; done
	rm $(SETUP_GUARD_DIR)/flow/platforms/sky130hd/setRC.tcl
	sed 's/^\(set_layer_rc -layer met3 -capacitance\) [0-9.Ee+-]*/\1 4.0E-04/' \
	  $(FLOW_HOME)/platforms/sky130hd/setRC.tcl > $(SETUP_GUARD_DIR)/flow/platforms/sky130hd/setRC.tcl
	@grep -q '^set_layer_rc -layer met3 -capacitance 4.0E-04' $(SETUP_GUARD_DIR)/flow/platforms/sky130hd/setRC.tcl \
	  || { echo "FAIL  the case's stock met3 line was not changed"; exit 1; }
	@$(PYTHON) flow/setup/tech_setup.py --pdk-root $(PDK_ROOT) --flow-home $(SETUP_GUARD_DIR)/flow \
	  --out $(SETUP_GUARD_DIR)/setup > $(SETUP_GUARD_DIR)/result.txt 2>&1; status=$$?; \
	cat $(SETUP_GUARD_DIR)/result.txt; \
	if [ $$status -eq 1 ] && grep -q 'slow corner RC of met3 lies below the stock setRC.tcl' $(SETUP_GUARD_DIR)/result.txt; then \
	  echo "PASS  stock wire delay above the set-up's refused on met3"; \
	else \
	  echo "FAIL  the generator did not stop on met3 (exit $$status)"; exit 1; \
	fi

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/pin_check.mk
include flow/handoff.mk
include tools/checks.mk
include tb/tb.mk
include eco/eco.mk
include eco/spare_eco.mk

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
# One layout, closed by the flow at 90 MHz, is signed off twice: by
# saentis_adb_90 at 90 MHz and by saentis_adb at the specification's 80 MHz.
# Each partial run gets its own folder, since a run empties its folder
# first. The 90 MHz grade's description (design_90.json) is written from
# design.json by scripts/grade_design.py and committed; design-90-check
# fails when the two differ in more than the core clock.

.PHONY: design-90 design-90-check signoff-function signoff-early signoff signoff-slack

design-90:
	$(PYTHON) scripts/grade_design.py design.json --clock core_clk --period 11.111 > design_90.json

design-90-check:
	@$(PYTHON) scripts/grade_design.py design.json --clock core_clk --period 11.111 | cmp - design_90.json \
	  && echo "design_90.json is design.json with core_clk at 11.111 ns" \
	  || { echo "design_90.json differs from design.json beyond the core clock: make design-90"; exit 1; }

signoff-function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-function

# Constraints and taps of the placed block, at each grade
signoff-early: $(BLOCK_DIR)/place.def
	@status=0; \
	$(SIGNOFF) run $(CONFIG) --early $(BLOCK_DIR)/place.def --out build/signoff-early-90 || status=1; \
	$(SIGNOFF) run $(CONFIG_80) --early $(BLOCK_DIR)/place.def --out build/signoff-early-80 || status=1; \
	exit $$status

# Timing and limits alone, between layouts
signoff-slack: $(BLOCK_DIR)/final.gds
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out build/signoff-slack

# The sign-off command at both grades, then the project's own checks of what
# it does not measure, each run even when an earlier one fails.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, and
# the release runs the same with the release bars, which compare the figures
# with that record. The scan shift faults of the sign-off runs take the
# placed netlist.
SIGNOFF_FLAGS ?=

# The two grades' runs go side by side, each with half the jobs, and each
# log is printed whole once both have ended.
SIGNOFF_LOGS := build/signoff-logs

signoff: design-90-check $(BLOCK_DIR)/final.gds $(CHECK_DIR)/place.v
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(SIGNOFF) run $(CONFIG) -j $$(( $(SIGNOFF_JOBS) / 2 )) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/90.log 2>&1 & first=$$!; \
	$(SIGNOFF) run $(CONFIG_80) -j $$(( $(SIGNOFF_JOBS) / 2 )) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/80.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat $(SIGNOFF_LOGS)/90.log $(SIGNOFF_LOGS)/80.log; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# The own checks of the specification's targets decide the release with
# sign-off. Those whose figure depends on the period are judged at the grade
# that the flow closes, 90 MHz: the RC correlation takes the 200 worst setup
# paths under the 90 MHz constraints, and margin coverage sets the flow's
# stage slacks against saentis_adb_90's report alone, since against the
# 80 MHz report every loss would read about 1.35 ns smaller. The hand-off
# views and the alignment bench cover both grades, and signoff-layout both
# reports. The plan's clock budgets (3.2 ns insertion, 0.45 ns skew) are
# design allocations under the specification's limits: they are judged and
# reported in every run, and a missed budget must stand in signoff/pending,
# but does not by itself fail the run.
OWN_CHECKS    ?= signoff-layout check_clock clock-latency scan-shift-final four-state-final handoff rc-correlation \
                 margin-coverage setup-check check_floorplan_final check_pins alignment-bench
BUDGET_CHECKS := insertion-budget skew-budget

.PHONY: signoff-own scan-shift-final four-state-final rc-correlation rc-correlation-cases margin-coverage
# A failing own check or a missed budget must stand in signoff/pending under
# its own name, a key without a colon; the run says whether it does.
signoff-own:
	@passed=0; failed=0; missed=; met=0; over=0; budgets=; \
	for step in $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; echo "=== $$step FAILED"; fi; \
	done; \
	for step in $(BUDGET_CHECKS); do \
	  echo "=== $$step (plan's budget)"; \
	  if $(MAKE) --no-print-directory $$step; then met=$$((met + 1)); \
	  else over=$$((over + 1)); budgets="$$budgets $$step"; echo "=== $$step MISSED"; fi; \
	done; \
	echo "own checks of the specification's targets: $$passed passed, $$failed failed"; \
	echo "plan's budgets: $$met met, $$over missed"; \
	unlisted=0; \
	for step in $$missed $$budgets; do \
	  if grep -q "^$$step[[:space:]]" signoff/pending; then echo "own check $$step: listed in signoff/pending"; \
	  else echo "own check $$step: NOT LISTED in signoff/pending"; unlisted=1; fi; \
	done; \
	[ $$failed -eq 0 ] && [ $$unlisted -eq 0 ]

# The own checks read the parasitics and reports of the last sign-off runs,
# so both must have judged this final DEF. The kept case names another.
.PHONY: signoff-layout signoff-layout-case
signoff-layout:
	@status=0; \
	for name in $(BLOCK)_90 $(BLOCK); do \
	  $(PYTHON) scripts/signoff_layout.py --report build/signoff/$$name/report.json \
	    --def $(LAYOUT_FINAL_DIR)/final.def || status=1; \
	done; \
	exit $$status

signoff-layout-case:
	@if $(PYTHON) scripts/signoff_layout.py --report tests/cases/signoff_report_other_layout.json \
	     --def tests/cases/floorplan_bad/place.def; then echo "FAIL  report of another layout passed"; exit 1; \
	else echo "PASS  report of another layout refused"; fi

# Each final layout gets a check folder of its own
FINAL_CHECKS = CHECK_DB=$(LAYOUT_FINAL_DIR)/final.odb CHECK_CHAINS=$(LAYOUT_FINAL_DIR)/scan_chains.tsv \
               CHECK_DIR=$(CURDIR)/build/checks-$(notdir $(LAYOUT_FINAL_DIR))

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift $(FINAL_CHECKS)

four-state-final:
	$(MAKE) --no-print-directory four-state $(FINAL_CHECKS)

# The set-up's layer RC against the parasitics of the last full sign-off run,
# on the same layout, by the specification's measure: the 200 worst setup
# paths and total net capacitance at the slow and at the fast corner. The
# fast corner's 200 worst hold paths are compared and recorded too, without a
# verdict. Each comparison runs in sessions of its own, and all three run even
# when one fails.
RC_EXTRACTED := build/signoff/$(SIGNOFF_NAME)/parasitics
RC_OUT       := build/rc-correlation

# Arguments: corner, cell Liberty, sign-off corner, output folder, options
define rc_correlation_run
	$(PINNED) $(PYTHON) scripts/rc_correlation.py --corner $(1) --design $(LAYOUT_FINAL_DIR)/final.def \
	  --lef $(TECH_LEF) $(STD_LEF) $(SRAM_VIEWS)/$(SRAM_NAME).lef --sdc constraints/func.sdc \
	  --liberty $(2) $(SRAM_LIB) --spef $(RC_EXTRACTED)/$(3).spef \
	  --threads $(THREADS) --out $(RC_OUT)/$(4) $(5)
endef

rc-correlation:
	@failed=0; \
	$(call rc_correlation_run,slow,$(STD_LIB),ss_100C_1v60,slow) || failed=$$((failed + 1)); \
	$(call rc_correlation_run,fast,$(FAST_STD_LIB),ff_n40C_1v95,fast) || failed=$$((failed + 1)); \
	$(call rc_correlation_run,fast,$(FAST_STD_LIB),ff_n40C_1v95,fast-hold,--check hold --record-only) \
	  || failed=$$((failed + 1)); \
	echo "rc-correlation: $$failed of 3 comparisons failed (slow setup, fast setup, fast hold recorded)"; \
	[ $$failed -eq 0 ]

# Each bank's worst port 1 read path at the fast corner, net by net, under
# sign-off's extraction and the set-up's layer RC, from the last run of
# rc-correlation on the same layout, and the kept case that must be refused
# (an extraction without one of the path's nets).
TRACE_OUT   := build/read-path-trace
TRACE_BANKS := 0 1 2 3 4 5 6 7 '5:dout1[5]'

.PHONY: read-path-trace read-path-trace-case
read-path-trace:
	$(PINNED) $(PYTHON) scripts/read_path_trace.py --threads $(THREADS) --def $(LAYOUT_FINAL_DIR)/final.def \
	  --lef $(TECH_LEF) $(STD_LEF) $(SRAM_VIEWS)/$(SRAM_NAME).lef --liberty $(FAST_STD_LIB) $(SRAM_LIB) \
	  --sdc constraints/func.sdc --spef $(RC_EXTRACTED)/ff_n40C_1v95.spef $(RC_OUT)/fast/layer_rc.spef \
	  --banks $(TRACE_BANKS) --out $(TRACE_OUT)

read-path-trace-case:
	@case=tests/cases/read_path_trace_bad; \
	$(PYTHON) scripts/read_path_trace.py --def $$case/final.def --lef $(TECH_LEF) --liberty $(SRAM_LIB) \
	  --sdc constraints/func.sdc --spef $$case/extracted.spef $$case/layer_rc.spef --banks '5:dout1[5]' \
	  --out $$case --reports > $(BLOCK_DIR)/read_path_trace_case.txt 2>&1; status=$$?; \
	cat $(BLOCK_DIR)/read_path_trace_case.txt; \
	if [ $$status -eq 1 ] && grep -q 'no net net18183' $(BLOCK_DIR)/read_path_trace_case.txt; then \
	  echo "PASS  extraction without the path's net refused"; else echo "FAIL  bad trace case not refused"; exit 1; fi

# Each kept bad input must be refused. At the slow corner: a path 8% slow
# with 12% more capacitance, and a path to another endpoint. At the fast
# corner: a setup path 8% slow, capacitance 12% high, and a hold path where
# setup paths are compared. In the fast corner's hold record: a setup path
# where hold paths are compared. Entries are corner:case or
# corner:case:hold for the record.
RC_CASES := slow:rc_correlation_mismatch slow:rc_correlation_other_path fast:rc_correlation_fast_path \
            fast:rc_correlation_fast_capacitance fast:rc_correlation_hold_path fast:rc_correlation_setup_path:hold

rc-correlation-cases:
	@failed=0; \
	for entry in $(RC_CASES); do \
	  corner=$${entry%%:*}; case=$${entry#*:}; options=; \
	  case $$case in *:hold) case=$${case%:hold}; options="--check hold --record-only";; esac; \
	  verdict=$$($(PYTHON) scripts/rc_correlation.py --corner $$corner $$options --judge tests/cases/$$case 2>&1); status=$$?; \
	  echo "$$verdict" | grep -E '^(fail|rc_correlation):'; \
	  verdict=$$(echo "$$verdict" | tail -1); \
	  if [ $$status -eq 1 ] && [ "$$verdict" = "RC CORRELATION FAIL" ]; then \
	    echo "PASS  $$case refused at the $$corner corner $$options"; \
	  else \
	    echo "FAIL  $$case not refused at the $$corner corner $$options (exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# The stage slacks of this layout join the table as its last row, unless the
# table already ends with them, and the last three runs are judged.
MARGIN_DIR := build/margin-coverage

margin-coverage:
	mkdir -p $(MARGIN_DIR)
	$(PYTHON) scripts/margin_coverage.py row this_layout --place-report $(REPORT_DIR)/place_func.txt \
	  --cts-log $(ORFS_DIR)/logs/sky130hd/$(BLOCK)/base/4_1_cts.log \
	  --grt-metrics $(ORFS_DIR)/logs/sky130hd/$(BLOCK)/base/5_1_grt.json \
	  --hold-func-report $(REPORT_DIR)/hold_eco_func.txt --hold-shift-report $(REPORT_DIR)/hold_eco_shift.txt \
	  --signoff-report build/signoff/$(SIGNOFF_NAME)/report.json > $(MARGIN_DIR)/this_layout.tsv
	cp runs/stage_wns.tsv $(MARGIN_DIR)/stage_wns.tsv
	if [ "$$(tail -1 runs/stage_wns.tsv | cut -f2-)" != "$$(cut -f2- $(MARGIN_DIR)/this_layout.tsv)" ]; then \
	  cat $(MARGIN_DIR)/this_layout.tsv >> $(MARGIN_DIR)/stage_wns.tsv; fi
	$(PYTHON) scripts/margin_coverage.py check --runs $(MARGIN_DIR)/stage_wns.tsv

# Each kept table must give its verdict: case:PASS or case:FAIL, with the
# set-up's margins, and the covered table against a margin file with an
# unreadable line.
MARGIN_CASES := covered:PASS two_runs:FAIL uncovered:FAIL unreadable:FAIL hold_uncovered:FAIL hold_missing:FAIL

.PHONY: margin-coverage-cases
margin-coverage-cases: $(SETUP_DIR)/setup.mk
	@failed=0; \
	for entry in $(MARGIN_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  verdict=$$($(PYTHON) scripts/margin_coverage.py check --runs tests/cases/margin_coverage_$$case.tsv \
	    --margins $(SETUP_DIR)/margins.tcl 2>/dev/null | grep "^MARGIN COVERAGE"); \
	  if [ "$$verdict" = "MARGIN COVERAGE $$expected" ]; then echo "PASS  $$case: $$verdict"; \
	  else echo "FAIL  $$case: $$verdict, expected $$expected"; failed=$$((failed + 1)); fi; \
	done; \
	verdict=$$($(PYTHON) scripts/margin_coverage.py check --runs tests/cases/margin_coverage_covered.tsv \
	  --margins tests/cases/margins_unreadable.tcl 2>/dev/null | grep "^MARGIN COVERAGE"); \
	if [ "$$verdict" = "MARGIN COVERAGE FAIL" ]; then echo "PASS  unreadable margin file refused"; \
	else echo "FAIL  unreadable margin file: $$verdict"; failed=$$((failed + 1)); fi; \
	[ $$failed -eq 0 ]

#------------------------------------------------------------------------------
# Layout picture
#------------------------------------------------------------------------------
PICTURE_DEF ?= $(LAYOUT_FINAL_DIR)/final.def
PICTURE     ?= $(LAYOUT_FINAL_DIR)/final.png

.PHONY: picture
picture:
	TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) LAYOUT_DEF=$(PICTURE_DEF) PICTURE=$(PICTURE) \
	  klayout -zz -r scripts/layout_picture.py

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------
# Every step runs even when an earlier one fails, and the closing line counts
# them.
CI_STEPS := check-tools setup-check setup-check-case setup-guard-case rc-correlation-cases margin-coverage-cases signoff-layout-case \
            design-90-check signoff-function sim-cases sync-skew eco-patch-cases alignment-bench alignment-bench-fault \
            place check_floorplan check_floorplan_case check_floorplan_eco_case check_pins_case \
            read-path-trace-case check_clock_case clock-power-screen-case \
            scan-shift four-state check_handoff_case check_handoff_sdc_case check_handoff_models_case \
            equivalence signoff-early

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
	@echo "make cts | grt | route | clock_eco | hold_eco | final   layout stages to GDS"
	@echo "make check_floorplan | signoff-early             placed-design checks"
	@echo "make check_clock [CLOCK_STAGE=cts] | check_clock_case   clock tree check"
	@echo "make scan-shift | four-state                    own netlist checks"
	@echo "make scan-shift-cases | four-state-case         their bad inputs"
	@echo "make setup | setup-check | setup-check-case | setup-guard-case   technology set-up, its check and the slow guard"
	@echo "make rc-correlation | rc-correlation-cases       layer RC against extraction, both corners"
	@echo "make clock-latency                               clock insertion at slow and fast, for the chip"
	@echo "make handoff | check_handoff                     hand-off views and their check"
	@echo "make check_handoff_sdc | check_handoff_models     hand-off SDC and models in plain OpenSTA"
	@echo "make check_handoff_case | check_handoff_sdc_case | check_handoff_models_case   their bad inputs"
	@echo "make sim-cases | sync-skew                       the bench's bad inputs, the synchronizer skew bench"
	@echo "make alignment-bench | alignment-bench-fault      every clock alignment of the reset cases, at both grades"
	@echo "make check_floorplan_final | check_pins           the final layout's floorplan, and its pins against release 2.2"
	@echo "make check_pins_case | check_floorplan_eco_case     their bad inputs"
	@echo "make design-90 | design-90-check                  the 90 MHz grade's design description"
	@echo "make signoff-function | signoff-early | signoff-slack | signoff   sign-off runs, both grades"
	@echo "make release                                     sign-off with the release bars"
	@echo "make functional-eco-final ECO=name ECO_RTL=folder [ECO_BASE=folder]"
	@echo "                                                 a functional ECO on a routed layout"
	@echo "make eco-patch-cases                             the ECO patch generator's bad inputs"
	@echo "make path-classes                                setup paths of the placed and routed stages by class"
	@echo "make ci                                          what CI runs"
