# ----------------------------------------------------------------------------
# handoff.mk  Layout tool recipes for the hand-off views
# ----------------------------------------------------------------------------
# laypnr reads its own database, so every view is written from the final
# .odb directly.

LAYPNR          ?= /usr/local/bin/laypnr
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_CPUS    ?= $(PIN_CPUS)
HANDOFF_PINNED   = taskset -c $(HANDOFF_CPUS)
HANDOFF_TOOL    := $(shell $(LAYPNR) --version 2>/dev/null)

# Arguments: script, log, environment words. The summary lines of the
# script (those that start with "handoff") and the warnings are shown. An
# error message fails the stage even where the tool went on.
define run_handoff_script
	cd $(REPO_DIR) && env $(3) $(HANDOFF_PINNED) $(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(1) \
	  > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@grep -E '^\[WARNING' $(2) | cut -d' ' -f1-2 | sort | uniq -c || true
	@if grep -E '^\[ERROR' $(2); then exit 1; fi
	@grep '^handoff' $(2)
endef
