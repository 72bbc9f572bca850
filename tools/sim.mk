#==============================================================================
# sim.mk  Simulator command for the testbench runs
#==============================================================================

POPPY       ?= poppy
SIM_THREADS ?= 4
SIM_VERSION := $(shell $(POPPY) --version 2>/dev/null)

# Compiles and runs in one call. Arguments: file list, top module, plusargs
# and log. The exit status is nonzero after an $error or a failed assertion.
run_simulation = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 \
	-f $(1) --top $(2) $(3) > $(4) 2>&1
