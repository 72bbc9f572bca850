#==============================================================================
# tb.mk  Testbench builds and runs
#==============================================================================

TB_DIR     := build/tb
TB_TOP     := adb_tb
TB_PERIOD  ?= 12.5
# Sign-off takes twelve runs at most, so design.json runs two pairs of these
# in one simulation each (+test=core_reset,core_reset_stopped and
# +test=test_mode,stopped_clock_reset).
TB_TESTS   := workload nominal stress host_write core_reset core_reset_stopped reset_phases commit \
              read_back errors fabric_reset frames test_mode stopped_clock_reset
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
# read of one word in one cycle, the workload finds a stuck read bit, a
# planted change that no run catches, or that does not build, fails the
# fault target, and each bench case makes its run print the given error.
# Arguments: case, run, text of the error.
define bench_case
	@if $(MAKE) --no-print-directory sim-fault FAULT=case_$(1) FAULT_TESTS=$(2) \
	     FAULT_PATCH=tests/cases/$(1).patch > $(TB_DIR)/case_$(1).log 2>&1 \
	   && grep -q '$(3)' $(TB_DIR)/faults/case_$(1)/build/tb/$(2).log; then \
	  echo "PASS  $(1): $(3)"; \
	else \
	  echo "FAIL  $(1) did not print '$(3)', see $(TB_DIR)/case_$(1).log"; exit 1; \
	fi
endef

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
	@if $(MAKE) --no-print-directory sim-fault FAULT=case_comment_only FAULT_TESTS="host_write errors" \
	     FAULT_PATCH=tests/cases/fault_comment_only.patch > $(TB_DIR)/case_fault_missed.log 2>&1; then \
	  echo "FAIL  a comment change counted as a caught fault"; exit 1; \
	elif grep -q 'caught by 0 of 2 runs' $(TB_DIR)/case_fault_missed.log; then \
	  echo "PASS  comment change caught by no run"; \
	else \
	  echo "FAIL  comment change case, see $(TB_DIR)/case_fault_missed.log"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory sim-fault FAULT=case_no_build FAULT_TESTS=errors \
	     FAULT_PATCH=tests/cases/fault_no_build.patch > $(TB_DIR)/case_fault_broken.log 2>&1; then \
	  echo "FAIL  a copy that does not build counted as a caught fault"; exit 1; \
	elif grep -q '^broken  errors' $(TB_DIR)/case_fault_broken.log; then \
	  echo "PASS  copy that does not build is no catch"; \
	else \
	  echo "FAIL  broken copy case, see $(TB_DIR)/case_fault_broken.log"; exit 1; \
	fi
	$(call bench_case,held_writes_unaimed,host_write,no write met a held or a deferred fetch)
	$(call bench_case,commit_second_alone,commit,a read behind a second COMMIT was answered)
	$(call bench_case,commit_sweep_short,commit,so no trial met the commit)
	$(call bench_case,commit_new_set_shifted,commit,so the frame fits neither set)

#------------------------------------------------------------------------------
# Synchronizer skew on the response pointer
#------------------------------------------------------------------------------
# The stopped-clock reset again, with the fabric side's view of the core's
# zeroed response write pointer held one fabric edge late, as its
# synchronizer may resolve (case B11). This bench reaches inside the design,
# which the sign-off bench must not, so it is a copy of the locked bench and
# model with one more patch. It must pass on rtl/, and fail on a copy of rtl/
# whose response read clear ignores the core's ready status.
SKEW_DIR        ?= build/sync-skew
SKEW_FROM       ?= .
SKEW_PATCH      := tests/cases/sync_skew_tb.patch
SKEW_MUTANT     := tests/cases/eco_read_clear_mutant.patch
SKEW_SOURCES     = $(SKEW_DIR)/model/adb_model_pkg.sv $(SKEW_DIR)/tb/adb_tb_pkg.sv $(SKEW_DIR)/tb/adb_tb.sv
SKEW_MUTANT_RTL  = $(addprefix $(SKEW_DIR)/mutant/rtl/,$(notdir $(TB_RTL)))

# Arguments: folder, patch. A patch that does not apply exactly stops the
# target.
define skew_patch
	patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(abspath $(2)) \
	  > $(1)/$(notdir $(2)).log 2>&1 \
	  || { cat $(1)/$(notdir $(2)).log; echo "sync-skew: $(2) does not apply to the locked sources"; exit 1; }
endef

.PHONY: sync-skew
sync-skew:
	@rm -rf $(SKEW_DIR)
	@mkdir -p $(SKEW_DIR)/mutant
	@cp -r $(SKEW_FROM)/tb $(SKEW_FROM)/model $(SKEW_DIR)/
	@$(call skew_patch,$(SKEW_DIR),$(SKEW_PATCH))
	@cp -r $(SKEW_FROM)/rtl $(SKEW_DIR)/mutant/
	@$(call skew_patch,$(SKEW_DIR)/mutant,$(SKEW_MUTANT))
	@$(MAKE) --no-print-directory sim TEST=stopped_clock_reset TB_DIR=$(SKEW_DIR)/run \
	  TB_SOURCES="$(SKEW_SOURCES)" || exit 1; \
	if $(MAKE) --no-print-directory sim TEST=stopped_clock_reset TB_DIR=$(SKEW_DIR)/mutant-run \
	     TB_RTL="$(SKEW_MUTANT_RTL)" TB_SOURCES="$(SKEW_SOURCES)" > /dev/null 2>&1; then \
	  echo "FAIL  the read clear without the core's ready status passed"; exit 1; \
	elif grep -q 'ERROR B11: stale response word' $(SKEW_DIR)/mutant-run/stopped_clock_reset.log; then \
	  echo "PASS  the read clear without the core's ready status sends stale responses in case B11"; \
	else \
	  echo "FAIL  mutant case, see $(SKEW_DIR)/mutant-run/stopped_clock_reset.log"; exit 1; \
	fi

#------------------------------------------------------------------------------
# Planted faults
#------------------------------------------------------------------------------
# The fault is planted in a copy of the project, and the runs go on there.
# A run catches it when the bench or an assertion reports an error. A copy
# that does not build, or a run that ends without a verdict, catches nothing
# and fails the target, as does a fault that no run catches.
FAULT       ?= pixel_held_hit_ignored
FAULT_PATCH ?= tests/faults/$(FAULT).patch
FAULT_TESTS ?= $(TB_TESTS)
FAULT_DIR    = $(TB_DIR)/faults/$(FAULT)

.PHONY: sim-fault sim-faults

sim-fault:
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/build
	@tar --exclude=./build --exclude=./.git -cf - . | tar -C $(FAULT_DIR) -xf -
	@patch -d $(FAULT_DIR) -p1 --batch --forward -i $(abspath $(FAULT_PATCH)) \
	  > $(FAULT_DIR)/patch.log 2>&1 || { cat $(FAULT_DIR)/patch.log; exit 1; }
	@caught=0; broken=0; \
	for test in $(FAULT_TESTS); do \
	  log=$(FAULT_DIR)/build/tb/$$test.log; \
	  if $(MAKE) --no-print-directory -C $(FAULT_DIR) sim TEST=$$test TB_DIR=build/tb \
	       > /dev/null 2>&1; then \
	    echo "missed  $$test"; \
	  elif grep -qE 'BENCH FAIL|ERROR' $$log; then \
	    caught=$$((caught + 1)); \
	    echo "caught  $$test  $$(grep -m 1 -E 'ERROR|BENCH FAIL' $$log | cut -c 1-150)"; \
	  else \
	    broken=$$((broken + 1)); \
	    echo "broken  $$test  no verdict, see $$log"; \
	  fi; \
	done; \
	echo "$(FAULT): caught by $$caught of $(words $(FAULT_TESTS)) runs"; \
	[ $$caught -gt 0 ] && [ $$broken -eq 0 ]

sim-faults:
	@failed=0; \
	for patch in $(sort $(wildcard tests/faults/*.patch)); do \
	  $(MAKE) --no-print-directory sim-fault FAULT=$$(basename $$patch .patch) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(wildcard tests/faults/*.patch)) faults not caught"; \
	[ $$failed -eq 0 ]

#------------------------------------------------------------------------------
# Alignment bench of the stale acknowledgement cases
#------------------------------------------------------------------------------
# tb/alignment_tb.sv sweeps every alignment of core_clk against fabric_clk
# for rows K1 and K16 of the Saentis-ADB design review, section 1.7. Each
# speed grade runs as two simulations that split the case lists, with
# +period_ns last as sign-off gives it.
ALIGN_DIR           ?= build/alignment
ALIGN_TOP           := adb_alignment_tb
ALIGN_SOURCES       := model/adb_model_pkg.sv tb/adb_tb_pkg.sv tb/alignment_tb.sv
ALIGN_PERIODS       := 12.5 11.111
ALIGN_RUNS          := k1,k16_test k16_function
ALIGN_RTL           ?= $(TB_RTL)
ALIGN_THREADS       ?= 2
ALIGN_LIMIT_MS      := 5000
ALIGN_FAULT         := tests/faults/eco2_cleared_alone.patch
ALIGN_FAULT_DIR      = $(ALIGN_DIR)/fault
ALIGN_FAULT_RTL      = $(addprefix $(ALIGN_FAULT_DIR)/rtl/,$(notdir $(TB_RTL)))
ALIGN_VERILATOR_DIR  = $(ALIGN_DIR)/verilator

.PHONY: alignment-bench alignment-bench-fault alignment-bench-verilator

$(ALIGN_DIR)/bench.f: FORCE
	@mkdir -p $(ALIGN_DIR)
	@printf '%s\n' $(abspath $(ALIGN_SOURCES) $(TB_SRAM) $(TB_CELLS) $(ALIGN_RTL)) > $@

# A run passes on a zero exit status, a line BENCH PASS and no error line.
# Arguments: period, case lists, file list, log.
define align_run
	start=$$(date +%s%N); \
	$(call run_simulation,$(3),$(ALIGN_TOP),+cases=$(2) +period_ns=$(1),$(4)); \
	status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(4) \
	   && ! grep -qE 'BENCH FAIL|ERROR|%Error|FATAL' $(4); then \
	  echo "PASS  $(1) ns  +cases=$(2)  $$milliseconds ms, $$(grep -m 1 -o '[0-9]* cases run' $(4))"; \
	else \
	  echo "FAIL  $(1) ns  +cases=$(2)  $$milliseconds ms, exit $$status, see $(4)"; \
	  { grep -E '^\[[^]]*\] (BENCH )?ERROR |^BENCH FAIL' $(4) || tail -5 $(4); } | head -8 | cut -c 1-300; \
	  false; \
	fi
endef

alignment-bench: SIM_THREADS = $(ALIGN_THREADS)
alignment-bench: $(ALIGN_DIR)/bench.f
	@failed=0; runs=0; \
	for period in $(ALIGN_PERIODS); do \
	  for cases in $(ALIGN_RUNS); do \
	    runs=$$((runs + 1)); \
	    ( $(call align_run,$$period,$$cases,$(ALIGN_DIR)/bench.f,$(ALIGN_DIR)/$$period-$$cases.log) ) \
	      || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "alignment-bench: $$failed of $$runs runs failed"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# The fault is planted in a copy of rtl/. A run catches it when the bench
# fails on an error of a case. A run with an error of the bench's own
# schedule, or that ends with no verdict, as a copy that does not build
# does, catches nothing and fails the target.
alignment-bench-fault: SIM_THREADS = $(ALIGN_THREADS)
alignment-bench-fault:
	@rm -rf $(ALIGN_FAULT_DIR)
	@mkdir -p $(ALIGN_FAULT_DIR)
	@cp -r rtl $(ALIGN_FAULT_DIR)/
	@patch -d $(ALIGN_FAULT_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	  -i $(abspath $(ALIGN_FAULT)) > $(ALIGN_FAULT_DIR)/patch.log 2>&1 \
	  || { cat $(ALIGN_FAULT_DIR)/patch.log; echo "alignment-bench-fault: $(ALIGN_FAULT) does not apply to rtl/"; exit 1; }
	@printf '%s\n' $(abspath $(ALIGN_SOURCES) $(TB_SRAM) $(TB_CELLS) $(ALIGN_FAULT_RTL)) > $(ALIGN_FAULT_DIR)/bench.f
	@broken=0; periods_caught=0; \
	for period in $(ALIGN_PERIODS); do \
	  caught=0; \
	  for cases in $(ALIGN_RUNS); do \
	    log=$(ALIGN_FAULT_DIR)/$$period-$$cases.log; \
	    if ( $(call align_run,$$period,$$cases,$(ALIGN_FAULT_DIR)/bench.f,$$log) ) > /dev/null 2>&1; then \
	      echo "missed  $$period ns  +cases=$$cases"; \
	    elif grep -q '^BENCH FAIL' $$log && grep -qE '^\[[^]]*\] ERROR ' $$log \
	         && ! grep -q 'BENCH ERROR' $$log; then \
	      caught=$$((caught + 1)); \
	      echo "caught  $$period ns  +cases=$$cases  $$(grep -m 1 -E '^\[[^]]*\] ERROR ' $$log | cut -c 1-300)"; \
	      grep -m 1 'executed again' $$log | cut -c 1-300 | sed 's/^/        /'; \
	    else \
	      broken=$$((broken + 1)); \
	      echo "broken  $$period ns  +cases=$$cases  no verdict on the design, see $$log"; \
	    fi; \
	  done; \
	  [ $$caught -gt 0 ] && periods_caught=$$((periods_caught + 1)); \
	done; \
	echo "$(notdir $(ALIGN_FAULT)): caught at $$periods_caught of $(words $(ALIGN_PERIODS)) periods"; \
	[ $$periods_caught -gt 0 ] && [ $$periods_caught -eq $(words $(ALIGN_PERIODS)) ] && [ $$broken -eq 0 ]

# Built and run as sign-off builds the bench. Every run must stay under
# ALIGN_LIMIT_MS.
alignment-bench-verilator: $(ALIGN_DIR)/bench.f
	@mkdir -p $(ALIGN_VERILATOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(TB_JOBS) --top-module $(ALIGN_TOP) \
	  -Mdir $(ALIGN_VERILATOR_DIR) -o bench -f $(ALIGN_DIR)/bench.f > $(ALIGN_DIR)/verilator_build.log 2>&1 \
	  || { tail -20 $(ALIGN_DIR)/verilator_build.log; exit 1; }
	@total=0; failed=0; runs=0; \
	for period in $(ALIGN_PERIODS); do \
	  for cases in $(ALIGN_RUNS); do \
	    runs=$$((runs + 1)); \
	    log=$(ALIGN_DIR)/verilator_$$period-$$cases.log; \
	    start=$$(date +%s%N); \
	    $(ALIGN_VERILATOR_DIR)/bench +cases=$$cases +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    total=$$((total + milliseconds)); \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log \
	       && ! grep -qE 'BENCH FAIL|ERROR|%Error|FATAL' $$log \
	       && [ $$milliseconds -lt $(ALIGN_LIMIT_MS) ]; then \
	      echo "PASS  $$period ns  +cases=$$cases  $$milliseconds ms, $$(grep -m 1 -o '[0-9]* cases run' $$log)"; \
	    else \
	      echo "FAIL  $$period ns  +cases=$$cases  $$milliseconds ms (limit $(ALIGN_LIMIT_MS)), exit $$status, see $$log"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "alignment-bench-verilator: $$failed of $$runs runs failed, $$total ms in all"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]
