#==============================================================================
# tb.mk  Testbench builds and runs
#==============================================================================

TB_DIR     := build/tb
TB_TOP     := adb_tb
TB_PERIOD  := 12.5
TB_TESTS   := workload nominal stress host_write core_reset reset_phases commit \
              read_back errors fabric_reset frames test_mode
TB_RTL     ?= $(sort $(wildcard rtl/*.sv))
TB_SOURCES := model/adb_model_pkg.sv tb/adb_tb_pkg.sv tb/adb_tb.sv
TB_SRAM    := tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv
TB_CELLS   := $(sort $(wildcard tb/cells/*.sv))
TB_JOBS    ?= 4

TEST       ?= workload
SEED       ?=

TB_PLUSARGS = +test=$(1) $(if $(SEED),+seed=$(SEED)) +period_ns=$(TB_PERIOD)

.PHONY: sim sim-all sim-verilator sim-cases

#------------------------------------------------------------------------------
# File lists
#------------------------------------------------------------------------------
$(TB_DIR)/bench.f: FORCE
	@mkdir -p $(TB_DIR)
	@printf '%s\n' $(abspath $(TB_SOURCES) $(TB_SRAM) $(TB_CELLS) $(TB_RTL)) > $@

$(TB_DIR)/stuck_bit.f: FORCE
	@mkdir -p $(TB_DIR)
	@printf '%s\n' $(abspath $(TB_SOURCES) tests/cases/sram_stuck_bit.sv $(TB_CELLS) $(TB_RTL)) > $@

$(TB_DIR)/collision.f: FORCE
	@mkdir -p $(TB_DIR)
	@printf '%s\n' $(abspath tests/cases/sram_collision_tb.sv $(TB_SRAM) $(TB_CELLS)) > $@

FORCE:

#------------------------------------------------------------------------------
# Runs on the simulator
#------------------------------------------------------------------------------
# A run passes on a zero exit status, a line BENCH PASS and no error line.
# Arguments: test, file list, log.
define bench_run
	start=$$(date +%s%N); \
	$(call run_simulation,$(2),$(TB_TOP),$(call TB_PLUSARGS,$(1)),$(3)); \
	status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(3) \
	   && ! grep -qE 'BENCH FAIL|ERROR|%Error|FATAL' $(3); then \
	  echo "PASS  $(1)  $$milliseconds ms"; \
	else \
	  echo "FAIL  $(1)  $$milliseconds ms, exit $$status, see $(3)"; \
	  grep -E 'ERROR|BENCH FAIL|FATAL' $(3) | head -5; \
	  false; \
	fi
endef

sim: $(TB_DIR)/bench.f
	@$(call bench_run,$(TEST),$(TB_DIR)/bench.f,$(TB_DIR)/$(TEST).log)

sim-all: $(TB_DIR)/bench.f
	@failed=0; \
	for test in $(TB_TESTS); do \
	  ( $(call bench_run,$$test,$(TB_DIR)/bench.f,$(TB_DIR)/$$test.log) ) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(TB_TESTS)) runs failed"; \
	[ $$failed -eq 0 ]

#------------------------------------------------------------------------------
# Runs as sign-off builds them
#------------------------------------------------------------------------------
# Sign-off runs the bench in Verilator, and all runs together must stay
# under 40 seconds. The total printed here is the figure to watch.
TB_VERILATOR_DIR := $(TB_DIR)/verilator

sim-verilator: $(TB_DIR)/bench.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(TB_JOBS) --top-module $(TB_TOP) \
	  -Mdir $(TB_VERILATOR_DIR) -o bench -f $(TB_DIR)/bench.f > $(TB_DIR)/verilator_build.log 2>&1 \
	  || { tail -20 $(TB_DIR)/verilator_build.log; exit 1; }
	@total=0; failed=0; \
	for test in $(TB_TESTS); do \
	  start=$$(date +%s%N); \
	  $(TB_VERILATOR_DIR)/bench $(call TB_PLUSARGS,$$test) > $(TB_DIR)/verilator_$$test.log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$((total + milliseconds)); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(TB_DIR)/verilator_$$test.log; then \
	    echo "PASS  $$test  $$milliseconds ms"; \
	  else \
	    echo "FAIL  $$test  $$milliseconds ms, see $(TB_DIR)/verilator_$$test.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed runs failed, $$total ms in all"; \
	[ $$failed -eq 0 ] && [ $$total -lt 40000 ]

#------------------------------------------------------------------------------
# Bad inputs
#------------------------------------------------------------------------------
# Each case must fail in its own way: the SRAM model flags a write and a
# read of one word in one cycle, and the workload finds a stuck read bit.
sim-cases: $(TB_DIR)/collision.f $(TB_DIR)/stuck_bit.f
	@$(call run_simulation,$(TB_DIR)/collision.f,sram_collision_tb,,$(TB_DIR)/case_collision.log); \
	if grep -q 'port 0 write and port 1 read of word 7' $(TB_DIR)/case_collision.log \
	   && grep -q 'clean accesses passed' $(TB_DIR)/case_collision.log; then \
	  echo "PASS  collision flagged"; \
	else \
	  echo "FAIL  collision not flagged, see $(TB_DIR)/case_collision.log"; exit 1; \
	fi
	@if ( $(call bench_run,workload,$(TB_DIR)/stuck_bit.f,$(TB_DIR)/case_stuck_bit.log) ) \
	     > /dev/null; then \
	  echo "FAIL  workload passed with a stuck SRAM bit"; exit 1; \
	else \
	  echo "PASS  stuck SRAM bit found: $$(grep -m 1 'ERROR' $(TB_DIR)/case_stuck_bit.log)"; \
	fi
