# Kept as it was at commit 37f5f34 (release 2.1), where the Makefile includes it. From release
# 2.2 on the tree's RTL holds the change and the flow lays it out, so nothing includes this file;
# make eco-final and the change's sign-off run in a checkout of that commit.
#
# Release 2.1: change request CR-2 as a change in metal (ECO) on release 2.0's routed layout
# (plan, section Change request CR-2 in metal)
#
# Release 2.0's RTL, testbench and flow stay as they are, and make flow-final rebuilds its routed
# layout. eco/cr2_rtl.patch and eco/cr2_tb.patch hold the change's RTL and testbench edits:
# eco-sources applies them to a copy (build/eco/src) with its own run list (design.json), whose RTL
# eco-synth synthesizes into the netlist that the change is proved against. flow-eco changes the
# routed layout of release 2.0: eco/edit.tcl wires the spares of eco/cr2.tcl into its database and
# takes the wires off the changed nets; eco/nets.py holds every other net's wires as FIXED;
# eco/layout.tcl routes the changed nets around them on ECO_SIGNAL_LAYERS; eco/nets.py splices
# their wires into the edited layout, checking that no other net changed; the flow's own
# finishing steps (fill, extraction, timing report, GDS) then run on it as the flow variant eco.
# The change has its own sign-off configuration, signoff/gonbad_adr_cr2.toml.

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_VIEWS_DIR = $(CURDIR)/$(ECO_DIR)/views
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_SIGNOFF_CONFIG = signoff/gonbad_adr_cr2.toml
ECO_CHANGE ?= eco/cr2.tcl
ECO_PREFIX ?= eco_
ECO_SIGNAL_LAYERS ?= M2-M4
ECO_RESULTS = $(FLOW_WORK)/results/asap7/gonbad_adr/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/gonbad_adr/eco
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/gonbad_adr/eco
ECO_NETS = $(ECO_RESULTS)/eco_nets.txt
ECO_DONT_TOUCH = $(ECO_RESULTS)/eco_dont_touch.txt
# spares that the change uses, by master (plan, section Change request CR-2 in metal)
ECO_SPARE_USED = AO21x1_ASAP7_75t_L:1
ECO_SESSION = FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(CURDIR)/flow SPARE_PREFIX='$(SPARE_PREFIX)' \
  ECO_PREFIX=$(ECO_PREFIX) ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) ECO_DRC=$(ECO_REPORTS)/eco_route_drc.rpt \
  ECO_DONT_TOUCH=$(ECO_DONT_TOUCH) ECO_CONGESTION=$(ECO_REPORTS)/congestion.rpt
# every make call on the change's copy: its files, netlist and layout in place of release 2.0's
ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) \
  FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) \
  SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SPARE_USED='$(ECO_SPARE_USED)'

.PHONY: eco-sources eco-synth eco-lint eco-bench eco-bench-lanes eco-mutants flow-eco eco-final eco-views \
  eco-equiv eco-equiv-fault eco-slack eco-checks eco-signoff eco-image eco-record eco-check-faults eco-gds-layers eco-ci

# the change's copy of the RTL, testbench and run list
eco-sources: $(ECO_DESIGN)

ECO_PATCHES = eco/cr2_rtl.patch eco/cr2_tb.patch

$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh)
	rm -rf $(ECO_SRC) $(ECO_DIR)/patch.log
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  patch --strip=1 --fuzz=0 --no-backup-if-mismatch --directory=$(ECO_SRC) --input=$(CURDIR)/$$file \
	    >> $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SRC); exit 1; }; \
	done
	python3 -c "import json, sys; \
	  design = json.load(open(sys.argv[1])); root = sys.argv[2] + '/'; \
	  design['files'] = [root + name for name in design['files']]; \
	  design['bench']['files'] = [root + name for name in design['bench']['files']]; \
	  design['bench']['inc'] = [root + name for name in design['bench']['inc']]; \
	  json.dump(design, open(sys.argv[1], 'w'), indent=2)" $(ECO_DESIGN) $(ECO_SRC)

# the change's RTL, synthesized as tools/synth.mk does release 2.0's; the sources are listed by
# the make call that runs once the copy exists
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_SOURCES='$$(sort $$(wildcard $(ECO_SRC)/rtl/*.sv))'

eco-lint: eco-sources
	$(ECO_MAKE) lint

eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(ECO_DIR)/signoff_bench

eco-bench-lanes: eco-sources
	$(ECO_MAKE) bench-lanes BENCH_LANES_DIR=$(ECO_DIR)/bench_lanes

eco-mutants: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only coverage,mutants --out $(ECO_DIR)/signoff_mutants

# the change on release 2.0's routed database
flow-eco: flow-final eco-synth
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_SESSION) ECO_BASE_ODB=$(FLOW_RESULTS)/6_final.odb ECO_CHANGE=$(CURDIR)/$(ECO_CHANGE) ECO_NETS=$(ECO_NETS) \
	  ECO_EDIT_DEF=$(ECO_RESULTS)/eco_edited.def $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit eco/edit.tcl \
	  > $(ECO_LOGS)/6_0_eco_edit.log 2>&1 || { tail -5 $(ECO_LOGS)/6_0_eco_edit.log; exit 1; }
	python3 eco/nets.py hold --edited $(ECO_RESULTS)/eco_edited.def --nets $(ECO_NETS) \
	  --out $(ECO_RESULTS)/eco_held.def > $(ECO_LOGS)/6_0_eco_hold.log || { cat $(ECO_LOGS)/6_0_eco_hold.log; exit 1; }
	$(ECO_SESSION) ECO_STEP=route ECO_IN_DEF=$(ECO_RESULTS)/eco_held.def ECO_OUT=$(ECO_RESULTS)/eco_routed.def \
	  $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit eco/layout.tcl \
	  > $(ECO_LOGS)/6_0_eco_route.log 2>&1 || { tail -5 $(ECO_LOGS)/6_0_eco_route.log; exit 1; }
	python3 eco/nets.py splice --edited $(ECO_RESULTS)/eco_edited.def --nets $(ECO_NETS) \
	  --routed $(ECO_RESULTS)/eco_routed.def --out $(ECO_RESULTS)/eco_spliced.def \
	  > $(ECO_LOGS)/6_0_eco_splice.log || { cat $(ECO_LOGS)/6_0_eco_splice.log; exit 1; }
	$(ECO_SESSION) ECO_STEP=database ECO_IN_DEF=$(ECO_RESULTS)/eco_spliced.def ECO_OUT=$(ECO_RESULTS)/5_route.odb \
	  $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit eco/layout.tcl \
	  > $(ECO_LOGS)/6_0_eco_database.log 2>&1 || { tail -5 $(ECO_LOGS)/6_0_eco_database.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds

# The change's sign-off and views read its layout at fixed paths. The DEF and the database are
# those written before extraction.
eco-final: flow-eco
	mkdir -p $(ECO_FINAL_DIR)
	for view in def gds odb v spef; do cp $(ECO_RESULTS)/6_final.$$view $(ECO_FINAL_DIR)/gonbad_adr.$$view || exit 1; done

eco-views: eco-final
	$(ECO_MAKE) views-only

# The changed netlist against the change's RTL in two proofs: the change's synthesized netlist
# against its RTL, then the changed netlist against that synthesized netlist. A direct proof of
# the changed netlist against the RTL ended without an answer on release 1.3's change in metal.
eco-equiv:
	$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO_SYNTH_DIR)/gonbad_adr.v EQUIV_DIR=$(ECO_CHECKS_DIR)/equiv_rtl
	$(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN=$(ECO_SYNTH_DIR)/gonbad_adr.v \
	  EQUIV_NETLIST=$(ECO_FINAL_DIR)/gonbad_adr.v EQUIV_DIR=$(ECO_CHECKS_DIR)/equiv_layout EQUIV_HINTS=

# Release 2.0's netlist, proved equal to release 2.0's RTL by make equiv, against the changed
# netlist, register by register (registers paired by name, every compare point listed): the
# proof must not pass, and the points that differ must be the next states of exactly the
# registers that the change alters.
ECO_EQUIV_FAULT_DIR = $(ECO_CHECKS_DIR)/equiv_fault
ECO_EQUIV_FAULT_REGISTERS = u_cdc.cfg_enable

eco-equiv-fault:
	$(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN=$(FINAL_DIR)/gonbad_adr.v \
	  EQUIV_NETLIST=$(ECO_FINAL_DIR)/gonbad_adr.v EQUIV_DIR=$(ECO_EQUIV_FAULT_DIR) EQUIV_HINTS= \
	  EQUIV_MODE='registers: paired' EQUIV_X='search: points'; \
	  status=$$?; \
	  echo "fault: the changed netlist against release 2.0's, expected to differ at the next state of $(ECO_EQUIV_FAULT_REGISTERS)"; \
	  [ $$status -ne 0 ] || { echo "eco-equiv-fault: the proof passed"; exit 1; }; \
	  python3 scripts/equiv_points.py --report $(ECO_EQUIV_FAULT_DIR)/report.json \
	    $(foreach register,$(ECO_EQUIV_FAULT_REGISTERS),--register '$(register)') \
	    || { echo "eco-equiv-fault: the points that differ are not those expected"; exit 1; }; \
	  echo "eco-equiv-fault: failed as expected"

# worst setup and hold slack through each changed net, at SS and FF in both modes
ECO_SLACK_RUNS = $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner)))

eco-slack:
	mkdir -p $(ECO_CHECKS_DIR)/slack
	for run in $(ECO_SLACK_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  FLOW_HOME=$(FLOW_HOME) LAYOUT_CORNER=$$corner LAYOUT_DEF=$(abspath $(ECO_FINAL_DIR))/gonbad_adr.def \
	    LAYOUT_SPEF=$(abspath $(ECO_FINAL_DIR))/gonbad_adr.spef LAYOUT_PARASITICS=spef \
	    LAYOUT_SDC=$(CURDIR)/constraints/$$mode.sdc LAYOUT_WORK=$(abspath $(ECO_CHECKS_DIR))/slack \
	    ECO_NETS=$(ECO_NETS) LAYOUT_OUT=$(abspath $(ECO_CHECKS_DIR))/slack/$$run.txt \
	    $(LAYOUT_EXE) -exit -no_init -threads 3 scripts/eco_slack.tcl > $(ECO_CHECKS_DIR)/slack/$$run.log 2>&1 \
	    || { tail -5 $(ECO_CHECKS_DIR)/slack/$$run.log; exit 1; }; \
	done
	python3 scripts/eco_slack.py --tie-prefix '$(SPARE_PREFIX)' $(foreach run,$(ECO_SLACK_RUNS),--run $(run)=$(ECO_CHECKS_DIR)/slack/$(run).txt)

eco-checks: eco-equiv-fault eco-slack
	$(MAKE) --no-print-directory eco-check-faults eco-record
	$(ECO_MAKE) checks SOW_ROUTE_LOG=$(ECO_LOGS)/6_0_eco_route.log SOW_CONGESTION=$(ECO_REPORTS)/congestion.rpt \
	  SOW_FLOW_INPUTS="rtl constraints flow tools design.json eco" \
	  FOUR_STATE_DIR=$(ECO_CHECKS_DIR)/four_state CHECKS_EQUIV=eco-equiv

# the whole sign-off of the change on its layout, then the own checks; SIGNOFF_FLAGS=--release
# applies the release bars
eco-signoff: eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/gonbad_adr_cr2 -j 4
	$(MAKE) --no-print-directory eco-checks

# the changed nets' wires over the cells of the changed layout, around the islands that the
# change takes
ECO_IMAGE_AREA ?= 140 0 180 24

eco-image:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(ECO_FINAL_DIR)/gonbad_adr.def IMAGE_NETS=$(ECO_NETS) \
	  IMAGE_AREA='$(ECO_IMAGE_AREA)' IMAGE_PNG=$(ECO_REPORTS)/eco_nets.png $(VIEWER_EXE) -exit -no_init flow/image.tcl

# figures of the change's record: wire by layer of the changed nets, and the GDS layers that differ
eco-record: eco-image eco-gds-layers
	mkdir -p $(ECO_CHECKS_DIR)
	python3 eco/nets.py report --start $(FINAL_DIR)/gonbad_adr.def --routed $(ECO_FINAL_DIR)/gonbad_adr.def \
	  --nets $(ECO_NETS) > $(ECO_CHECKS_DIR)/eco_wires.tsv

eco-gds-layers:
	mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON_EXE) scripts/gds_layers.py --start $(FINAL_DIR)/gonbad_adr.gds --changed $(ECO_FINAL_DIR)/gonbad_adr.gds \
	  --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --may-differ $(ECO_MAY_DIFFER) \
	  > $(ECO_CHECKS_DIR)/gds_layers.tsv; \
	  status=$$?; tail -2 $(ECO_CHECKS_DIR)/gds_layers.tsv; exit $$status

eco-ci: eco-lint eco-bench eco-bench-lanes eco-mutants eco-final eco-equiv eco-equiv-fault eco-slack
	$(MAKE) --no-print-directory eco-check-faults

# The change's own checks on bad inputs, each of which must fail: a held net moved in the routed
# layout (splice; the first net of the routed DEF outside the changed ones that has an M3 wire),
# a negative slack in a table of eco-slack, a register other than the changed one in the list of
# eco-equiv-fault, that proof's report with one compare point undecided, and the last layer whose mask differs (eco-record) left out of the layers that
# may differ.
ECO_FAULT_DIR = $(ECO_CHECKS_DIR)/faults
ECO_MAY_DIFFER = M1 V1 M2 V2 M3 V3 M4
ECO_FAULT_REGISTER = u_cdc.cfg_thresh[0]

eco-check-faults: eco-gds-layers
	mkdir -p $(ECO_FAULT_DIR)
	awk 'FNR == NR { changed[$$1] = 1; next } /^NETS / { nets = 1 } nets && $$1 == "-" { inside = !done && !($$2 in changed); name = $$2 } \
	  inside && !done && /NEW M3 \( [0-9]+/ { sub(/NEW M3 \( [0-9]+/, "NEW M3 ( 1"); done = 1; print name > "/dev/stderr" } { print } \
	  END { exit !done }' $(ECO_NETS) $(ECO_RESULTS)/eco_routed.def > $(ECO_FAULT_DIR)/routed_moved.def 2> $(ECO_FAULT_DIR)/moved_net.txt
	echo "fault: held net $$(cat $(ECO_FAULT_DIR)/moved_net.txt) moved on M3 in the routed layout, the splice must fail"
	! python3 eco/nets.py splice --edited $(ECO_RESULTS)/eco_edited.def --nets $(ECO_NETS) \
	  --routed $(ECO_FAULT_DIR)/routed_moved.def --out $(ECO_FAULT_DIR)/spliced.def
	sed '0,/^\(eco_cr2_enable_next\) [-0-9.]*/s//\1 -1.0/' $(ECO_CHECKS_DIR)/slack/func_SS.txt > $(ECO_FAULT_DIR)/func_SS.txt
	grep -q '^eco_cr2_enable_next -1.0 ' $(ECO_FAULT_DIR)/func_SS.txt
	! python3 scripts/eco_slack.py --tie-prefix '$(SPARE_PREFIX)' --run func_SS=$(ECO_FAULT_DIR)/func_SS.txt
	! python3 scripts/equiv_points.py --report $(ECO_EQUIV_FAULT_DIR)/report.json --register '$(ECO_FAULT_REGISTER)'
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['diagnosis']['undecided'] = 1; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(ECO_EQUIV_FAULT_DIR)/report.json $(ECO_FAULT_DIR)/undecided.json
	! python3 scripts/equiv_points.py --report $(ECO_FAULT_DIR)/undecided.json $(foreach register,$(ECO_EQUIV_FAULT_REGISTERS),--register '$(register)')
	differing=$$(sed -n 's/^layers whose mask differs: //p' $(ECO_CHECKS_DIR)/gds_layers.tsv); \
	  last=$${differing##* }; \
	  [ -n "$$last" ] && [ "$$last" != none ] || { echo "no differing layer in $(ECO_CHECKS_DIR)/gds_layers.tsv"; exit 1; }; \
	  echo "fault: $$last left out of the layers that may differ, expected exit 2"; \
	  $(PYTHON_EXE) scripts/gds_layers.py --start $(FINAL_DIR)/gonbad_adr.gds --changed $(ECO_FINAL_DIR)/gonbad_adr.gds \
	    --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --may-differ $$(echo $(ECO_MAY_DIFFER) | tr ' ' '\n' | grep -vx "$$last") > $(ECO_FAULT_DIR)/gds_layers.txt; \
	  [ $$? -eq 2 ]
	@echo "eco-check-faults: each check failed as expected"
