# gonbad_adr: every result is rebuilt from the committed files by these targets
LANES ?= 11
SIGNOFF_CONFIG = signoff/gonbad_adr.toml
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all test model-test cases-check lint bench mutants early signoff ci clean

all: flow-grt

include tools/synth.mk
include tools/flow.mk

# reference model and its cases
model-test:
	python3 -m pytest -q model

cases-check:
	python3 model/make_cases.py --check

# RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module gonbad_adr -GLANES=$(LANES) \
	  $(RTL_FILES) rtl/sram/*.sv tb/cells/*.v

# testbench on the RTL, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

# coverage and mutants of the RTL against the testbench
mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants --out build/signoff_mutants

# constraints and taps on the placed layout
early: flow-early

# the whole sign-off on the final layout
signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/gonbad_adr

test: model-test cases-check lint bench

ci: test mutants synth flow-grt flow-check early

clean:
	rm -rf build/*
