# RTL simulations on Poppy: the four-state reset check, and the bench from random starts

# A patched copy of one RTL file takes the place of the file of the same name, for a run that
# must fail.
patched_rtl = $(if $(1),$(filter-out %/$(notdir $(1)),$(RTL_FILES)) $(1),$(RTL_FILES))

FOUR_STATE_DIR ?= build/checks/four_state
FOUR_STATE_SEEDS ?= 1 2 3
FOUR_STATE_PATCH ?=
FOUR_STATE_SOURCES = tb/cells/*.v rtl/sram/*.sv $(call patched_rtl,$(FOUR_STATE_PATCH)) scripts/four_state_tb.sv
POPPY_FOUR_STATE = poppy sim --timescale 1ns/1ps --threads 4 --top four_state_tb

RANDOM_START_DIR ?= build/checks/random_start
RANDOM_START_SEEDS ?= 1 2 3
RANDOM_START_PATCH ?=
RANDOM_START_SOURCES = tb/cells/*.v rtl/sram/*.sv $(call patched_rtl,$(RANDOM_START_PATCH)) $(BENCH_FILES)
POPPY_BENCH = poppy sim --timescale 1ns/1ps --threads 2 --top gonbad_adr_tb $(addprefix -I,$(BENCH_INC))
# every run of design.json, its plusargs joined by commas
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")

.PHONY: four-state random-start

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

# every bench run with the design in random two-state values at the start, and both resets at
# their minimum length from the bench's first step
random-start:
	rm -rf $(RANDOM_START_DIR)
	mkdir -p $(RANDOM_START_DIR)
	test -n "$(BENCH_RUNS)"
	failed=0; \
	for seed in $(RANDOM_START_SEEDS); do \
	  for run in $(BENCH_RUNS); do \
	    log=$(RANDOM_START_DIR)/random_$$seed.$$(echo $$run | tr -d +).log; \
	    $(POPPY_BENCH) --two-state=random:$$seed --two-state-module gonbad_adr $(RANDOM_START_SOURCES) \
	      $$(echo $$run | tr , ' ') +minimum_reset > $$log 2>&1; \
	    python3 tools/poppy_verdict.py --any-lines $$? $$log BENCH || failed=1; \
	  done; \
	done; \
	exit $$failed
