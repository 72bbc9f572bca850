# ----------------------------------------------------------------------------
# pin_check.mk  Pins and outline against release 2.2
# ----------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk.

ifeq ($(BLOCK_DIR),)
$(error flow/pin_check.mk must be included after flow/flow.mk)
endif

PYTHON         ?= python3
PIN_TABLE      := flow/pin_table_release22.tsv
PIN_CHECK_DIR  := $(REPO_DIR)/build/pin-check
PIN_CHECK       = $(PYTHON) $(REPO_DIR)/scripts/check_pins.py \
                  --table $(REPO_DIR)/$(PIN_TABLE)

.PHONY: pin-table check_pins check_pins_case

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# PIN_TABLE_LEF has no default, because build/handoff holds the hand-off of
# the layout in work and not that of release 2.2.
pin-table:
	@test -n "$(PIN_TABLE_LEF)" || { echo "pin-table: set PIN_TABLE_LEF to release 2.2's hand-off LEF"; exit 1; }
	$(PYTHON) scripts/pin_table.py --lef $(PIN_TABLE_LEF) --release 2.2 --commit 8def85b --out $(PIN_TABLE)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The DEF is taken as it is and never built, so that no layout stage starts.
# A missing DEF fails the check.
check_pins:
	@mkdir -p $(PIN_CHECK_DIR)
	@$(PIN_CHECK) --def $(LAYOUT_FINAL_DIR)/final.def > $(PIN_CHECK_DIR)/check_pins.txt 2>&1; \
	  status=$$?; cat $(PIN_CHECK_DIR)/check_pins.txt; exit $$status

# Release 2.2's pins with in_data[5] one met2 track to the right. Every line
# of expected.txt must appear in the check's output.
PINS_CASE := $(REPO_DIR)/tests/cases/pins_moved

check_pins_case:
	@mkdir -p $(PIN_CHECK_DIR)
	@$(PIN_CHECK) --def $(PINS_CASE)/$(BLOCK).def > $(PIN_CHECK_DIR)/case.txt 2>&1; \
	  status=$$?; grep -E '^(pin|error)' $(PIN_CHECK_DIR)/case.txt; \
	  unseen=$$(grep -v '^#' $(PINS_CASE)/expected.txt | grep -vxF -f $(PIN_CHECK_DIR)/case.txt); \
	  if [ $$status -eq 1 ] && [ -z "$$unseen" ]; then \
	    echo "PASS  moved pin in_data[5] refused by the pin check"; \
	  else \
	    echo "FAIL  moved pin not refused as expected, see $(PIN_CHECK_DIR)/case.txt"; exit 1; \
	  fi
