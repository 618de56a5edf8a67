# four-state reset check of the RTL on Poppy

FOUR_STATE_DIR := build/checks/four_state
FOUR_STATE_SEEDS ?= 1 2 3
# A patched copy of one RTL file takes the place of the file of the same name, for a run that
# must fail.
FOUR_STATE_PATCH ?=
FOUR_STATE_RTL = $(if $(FOUR_STATE_PATCH),$(filter-out %/$(notdir $(FOUR_STATE_PATCH)),$(RTL_FILES)) $(FOUR_STATE_PATCH),$(RTL_FILES))
FOUR_STATE_SOURCES = tb/cells/*.v rtl/sram/*.sv $(FOUR_STATE_RTL) scripts/four_state_tb.sv
POPPY_FOUR_STATE = poppy sim --timescale 1ns/1ps --threads 4 --top four_state_tb

.PHONY: four-state

# from X, then from random starts of the design alone
four-state:
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	$(POPPY_FOUR_STATE) $(FOUR_STATE_SOURCES) > $(FOUR_STATE_DIR)/x_start.log 2>&1; \
	  python3 tools/poppy_verdict.py $$? $(FOUR_STATE_DIR)/x_start.log "FOUR STATE"
	for seed in $(FOUR_STATE_SEEDS); do \
	  $(POPPY_FOUR_STATE) --two-state=random:$$seed --two-state-module gonbad_adr $(FOUR_STATE_SOURCES) \
	    > $(FOUR_STATE_DIR)/random_$$seed.log 2>&1; \
	  python3 tools/poppy_verdict.py $$? $(FOUR_STATE_DIR)/random_$$seed.log "FOUR STATE" || exit 1; \
	done
