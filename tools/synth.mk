SYNTH_DIR := build/synth
LANES ?= 8
SYNTH_SOURCES := $(sort $(wildcard rtl/*.sv))

.PHONY: synth

synth: $(SYNTH_DIR)/gonbad_adr.v

# the behavioural SRAM models in rtl/sram stay out: the macros are black boxes from their Liberty
$(SYNTH_DIR)/gonbad_adr.v: tools/synth.tcl constraints/func.sdc $(SYNTH_SOURCES)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(LANES) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
