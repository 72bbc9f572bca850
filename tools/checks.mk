# ----------------------------------------------------------------------------
# checks.mk  Scan shift and four-state simulation checks
# ----------------------------------------------------------------------------

POPPY          ?= poppy
LAYPNR         ?= /usr/local/bin/laypnr
PYTHON         ?= python3
CHECK_THREADS  ?= 4
CHECK_CPUS     ?= 0-$(shell expr $(CHECK_THREADS) - 1)
CHECK_PINNED    = taskset -c $(CHECK_CPUS)

ifeq ($(BLOCK_DIR),)
$(error tools/checks.mk must be included after flow/flow.mk)
endif

# The netlist is written from CHECK_DB, under the database's own name,
# unless CHECK_NETLIST names one. The chain list must be the one that the
# stitcher wrote for that database.
CHECK_DIR      := $(CURDIR)/build/checks
CHECK_DB       ?= $(BLOCK_DIR)/place.odb
DB_NETLIST     := $(CHECK_DIR)/$(basename $(notdir $(CHECK_DB))).v
CHECK_NETLIST  ?= $(DB_NETLIST)
CHECK_CHAINS   ?= $(BLOCK_DIR)/scan_chains.tsv

KIT_VERILOG    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_CELLS    := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
CHECK_SRAM     := $(CURDIR)/tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv
CHECK_RTL      ?= $(RTL_FILES)
CHECK_RTL_CELLS = $(sort $(wildcard $(CURDIR)/tb/cells/*.sv))

.PHONY: scan-shift scan-shift-cases four-state four-state-rtl four-state-case

# ----------------------------------------------------------------------------
# Simulator commands
# ----------------------------------------------------------------------------
# Arguments: sources, top, plusargs, log. The exit status is left in $status.
define check_simulation
	$(CHECK_PINNED) $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 \
	  --timescale 1ns/1ps $(1) --top $(2) $(3) > $(4) 2>&1; status=$$?
endef

# The kit's functional cell models without timing, starting from x. Flops
# switch 1 ns after their clock, so that data cannot race a clock that passes
# buffers of zero delay.
check_netlist_sources = -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 $(CHECK_CELLS) $(CHECK_SRAM) $(1)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
$(DB_NETLIST): $(CHECK_DB)
	mkdir -p $(CHECK_DIR)
	env INPUT_DB=$(CHECK_DB) PHYSICAL_CELLS="$(TAP_CELL_NAME) $(FILL_CELLS)" OUTPUT_NETLIST=$@.new \
	  $(CHECK_PINNED) $(LAYPNR) -threads $(CHECK_THREADS) -exit $(CURDIR)/flow/write_netlist.tcl \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Arguments: netlist, chain list, output folder. One shell line, so that a
# caller can take its status.
define scan_shift_run
	mkdir -p $(3); \
	$(PYTHON) $(CURDIR)/scripts/scan_shift.py stimulus --chains $(2) --out $(3)/scan_in.txt || exit 1; \
	start=$$(date +%s); \
	$(call check_simulation,$(call check_netlist_sources,$(1)) $(CURDIR)/tb/scan_shift_tb.sv,scan_shift_tb,+stimulus=$(3)/scan_in.txt,$(3)/simulation.log); \
	echo "simulation: exit $$status, $$(( $$(date +%s) - start )) s, log $(3)/simulation.log"; \
	$(PYTHON) $(CURDIR)/scripts/scan_shift.py judge --chains $(2) --stimulus $(3)/scan_in.txt \
	  --trace $(3)/simulation.log --status $$status > $(3)/result.txt; \
	judged=$$?; cat $(3)/result.txt; exit $$judged
endef

scan-shift: $(CHECK_NETLIST)
	@$(call scan_shift_run,$(CHECK_NETLIST),$(CHECK_CHAINS),$(CHECK_DIR)/scan_shift)

# Every bad input must fail with its own finding: two chains that carry
# each other's patterns, a chain that inverts its own, and a chain one flop
# longer than its list.
SCAN_CASE_DIR := $(CHECK_DIR)/scan_shift_cases

scan-shift-cases: $(CHECK_NETLIST)
	rm -rf $(SCAN_CASE_DIR)
	mkdir -p $(SCAN_CASE_DIR)
	$(PYTHON) $(CURDIR)/tests/cases/scan_shift_faults.py swap --chains $(CHECK_CHAINS) \
	  --netlist $(CHECK_NETLIST) --out $(SCAN_CASE_DIR)/swapped.v
	@( $(call scan_shift_run,$(SCAN_CASE_DIR)/swapped.v,$(CHECK_CHAINS),$(SCAN_CASE_DIR)/swapped) ) || true
	@if grep -q '^fail: chain 2: closest fit: the pattern of chain 5 ' $(SCAN_CASE_DIR)/swapped/result.txt \
	   && grep -q '^fail: chain 5: closest fit: the pattern of chain 2 ' $(SCAN_CASE_DIR)/swapped/result.txt; then \
	  echo "PASS  swapped scan inputs refused"; \
	else \
	  echo "FAIL  swapped scan inputs not found, see $(SCAN_CASE_DIR)/swapped"; exit 1; \
	fi
	$(PYTHON) $(CURDIR)/tests/cases/scan_shift_faults.py invert --chains $(CHECK_CHAINS) \
	  --netlist $(CHECK_NETLIST) --out $(SCAN_CASE_DIR)/inverted.v
	@( $(call scan_shift_run,$(SCAN_CASE_DIR)/inverted.v,$(CHECK_CHAINS),$(SCAN_CASE_DIR)/inverted) ) || true
	@if grep -q '^fail: chain 3: closest fit: the inverted pattern of chain 3 ' $(SCAN_CASE_DIR)/inverted/result.txt; then \
	  echo "PASS  inverted scan input refused"; \
	else \
	  echo "FAIL  inverted scan input not found, see $(SCAN_CASE_DIR)/inverted"; exit 1; \
	fi
	$(PYTHON) $(CURDIR)/tests/cases/scan_shift_faults.py drop --chains $(CHECK_CHAINS) \
	  --out $(SCAN_CASE_DIR)/dropped.tsv
	@( $(call scan_shift_run,$(CHECK_NETLIST),$(SCAN_CASE_DIR)/dropped.tsv,$(SCAN_CASE_DIR)/dropped) ) || true
	@if grep -q '^fail: chain 4: closest fit: the pattern of chain 4 ' $(SCAN_CASE_DIR)/dropped/result.txt; then \
	  echo "PASS  flop missing from the chain list refused"; \
	else \
	  echo "FAIL  flop missing from the chain list not found, see $(SCAN_CASE_DIR)/dropped"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------
# Arguments: label, sources, output folder. One shell line, as above.
define four_state_run
	mkdir -p $(3); \
	start=$$(date +%s); \
	$(call check_simulation,$(2) $(CURDIR)/tb/four_state_tb.sv,four_state_tb,,$(3)/$(1).log); \
	echo "simulation $(1): exit $$status, $$(( $$(date +%s) - start )) s, log $(3)/$(1).log"; \
	$(PYTHON) $(CURDIR)/scripts/four_state.py --log $(3)/$(1).log --status $$status --label $(1) \
	  > $(3)/$(1)_result.txt; \
	judged=$$?; cat $(3)/$(1)_result.txt; exit $$judged
endef

FOUR_STATE_DIR := $(CHECK_DIR)/four_state

# The RTL and the netlist are both run, and either failing fails the target.
four-state: $(CHECK_NETLIST)
	@failed=0; \
	( $(call four_state_run,rtl,$(CHECK_RTL_CELLS) $(CHECK_SRAM) $(CHECK_RTL),$(FOUR_STATE_DIR)) ) || failed=$$((failed + 1)); \
	( $(call four_state_run,netlist,$(call check_netlist_sources,$(CHECK_NETLIST)),$(FOUR_STATE_DIR)) ) || failed=$$((failed + 1)); \
	echo "four-state: $$failed of 2 runs failed"; \
	[ $$failed -eq 0 ]

# The RTL run alone, which needs no layout
four-state-rtl:
	@$(call four_state_run,rtl,$(CHECK_RTL_CELLS) $(CHECK_SRAM) $(CHECK_RTL),$(FOUR_STATE_DIR))

# A copy of the output stage whose pix_valid flop has no reset must fail on
# pix_valid. patch writes through no symbolic link, so it is given the real
# path of the build folder.
FOUR_STATE_CASE_DIR := $(CHECK_DIR)/four_state_case

four-state-case:
	rm -rf $(FOUR_STATE_CASE_DIR)
	mkdir -p $(FOUR_STATE_CASE_DIR)
	patch -s -p1 -o $$(realpath $(FOUR_STATE_CASE_DIR))/adb_output_stage.sv $(CURDIR)/rtl/adb_output_stage.sv \
	  < $(CURDIR)/tests/cases/four_state_unreset_valid.patch
	@( $(call four_state_run,unreset_valid,$(CHECK_RTL_CELLS) $(CHECK_SRAM) \
	  $(filter-out %/adb_output_stage.sv,$(CHECK_RTL)) $(FOUR_STATE_CASE_DIR)/adb_output_stage.sv,$(FOUR_STATE_CASE_DIR)) ) || true
	@if grep -qE '^pix_valid +core_clk .* FAIL$$' $(FOUR_STATE_CASE_DIR)/unreset_valid_result.txt; then \
	  echo "PASS  pix_valid without reset refused"; \
	else \
	  echo "FAIL  pix_valid without reset not found, see $(FOUR_STATE_CASE_DIR)"; exit 1; \
	fi
