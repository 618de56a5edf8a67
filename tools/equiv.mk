# equivalence of the last netlist of the flow with the RTL, on eqcheck

EQUIV_NETLIST ?= $(FLOW_RESULTS)/6_final.v
EQUIV_BUDGET_S ?= 3000
EQUIV_DIR ?= build/checks/equiv
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_256x32,$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_EMPTY :=
EQUIV_LIST_SEPARATOR := , $(EQUIV_EMPTY)

# Both clocks are listed, so control_rule is off and crossings are not judged here. scan_en is
# held low, and the scan outputs leave the reference and the netlist, since the RTL ties them.
# The reference holds x in the unused arms of its multiplexers and where the score unit reads
# past the eleventh lane sum (findings.txt), and the netlist may take any value there.
EQUIV_HINTS = hints: [in/stages]
# what the proof claims: registers free, each power-up of the netlist acting as one of the
# reference, an x of the reference taking any value
EQUIV_MODE = mode: replace
EQUIV_X = golden_x: dont_care

define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: gonbad_adr
verilog_design2_top: gonbad_adr
liberty_files: [$(subst $(EQUIV_EMPTY) ,$(EQUIV_LIST_SEPARATOR),$(strip $(EQUIV_LIBS)))]
$(EQUIV_MODE)
$(EQUIV_X)
coarse_cells: true
clock: [clk, hclk]
control_rule: off
constants: {scan_en: 0}
$(EQUIV_HINTS)
threads: 4
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: report.json
log_file: eqcheck.log
endef
export EQUIV_JOB

.PHONY: equiv equiv-netlists

# Only exit 0 of eqcheck passes. It refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder with its inputs one level down.
equiv:
	test -f $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)"; exit 1; }
	test -d $(SYNTH_DIR)/stages || { echo "equiv: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top gonbad_adr $(addprefix --lib ,$(EQUIV_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/strip_netlist.py --top gonbad_adr --remove-port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -5 eqcheck.out; exit $$status

# Equivalence of two netlists: EQUIV_GOLDEN, such as a synthesized netlist that equiv proved
# equal to its RTL, and EQUIV_NETLIST, such as that netlist changed in metal, with the scan
# outputs taken off both. No synthesis hints: neither netlist was made from the other.
EQUIV_GOLDEN ?=

equiv-netlists:
	test -f $(EQUIV_GOLDEN) || { echo "equiv: no golden netlist $(EQUIV_GOLDEN)"; exit 1; }
	test -f $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	python3 scripts/strip_netlist.py --top gonbad_adr --remove-port scan_out $(EQUIV_GOLDEN) $(EQUIV_DIR)/in/ref.v
	python3 scripts/strip_netlist.py --top gonbad_adr --remove-port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	printf '/* no boxes: the memories are cells of the libraries */\n' > $(EQUIV_DIR)/in/ref.v.boxes
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -5 eqcheck.out; exit $$status
