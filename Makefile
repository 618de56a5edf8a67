# gonbad_adr: every result is rebuilt from the committed files by these targets
LANES ?= 8
SIGNOFF_CONFIG = signoff/gonbad_adr_1500.toml
# The design's files; DESIGN_JSON can name another list
DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

.PHONY: all test model-test cases-check lint bench bench-lanes mutants early signoff ci clean speed-timing \
  speed-timing-fault clock-tree-cells \
  chain-flush layout-figures sow-report liberty-check port-slack pin-table views-copy checks hold-buffers \
  view-timing view-timing-fault \
  power-table spare-check spare-check-fault spare-check-fault-input spare-check-fault-island spare-check-fault-used

all: views

include tools/synth.mk
include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk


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

# The bench at the other ends of the accepted lane range. The bench sets no parameter, and
# Verilator overrides none below its top, so each build takes a copy of the top whose LANES
# default is changed. The expected results do not depend on the lane count.
BENCH_LANES ?= 5 11
BENCH_LANES_DIR ?= build/bench_lanes
BENCH_LANES_CASES ?= tests/cases
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_INC = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['inc']))")
LANES_TOP = $(filter %/gonbad_adr.sv,$(RTL_FILES))
BENCH_LANES_TARGETS = $(addprefix bench-lanes-,$(BENCH_LANES))

.PHONY: $(BENCH_LANES_TARGETS)

bench-lanes: $(BENCH_LANES_TARGETS)

$(BENCH_LANES_TARGETS): bench-lanes-%:
	case " 5 6 7 8 9 10 11 " in *" $* "*) ;; *) echo "LANES = $*: outside the accepted range 5 to 11"; exit 1;; esac
	rm -rf $(BENCH_LANES_DIR)/$*
	mkdir -p $(BENCH_LANES_DIR)/$*
	sed 's/^  parameter int LANES = [0-9]*$$/  parameter int LANES = $*/' $(LANES_TOP) > $(BENCH_LANES_DIR)/$*/gonbad_adr.sv
	grep -qx '  parameter int LANES = $*' $(BENCH_LANES_DIR)/$*/gonbad_adr.sv
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
	  --x-initial unique --x-assign unique --top-module gonbad_adr_tb $(addprefix -I,$(BENCH_INC)) --Mdir $(BENCH_LANES_DIR)/$*/obj -o bench \
	  rtl/sram/*.sv tb/cells/*.v $(filter-out $(LANES_TOP),$(RTL_FILES)) $(BENCH_LANES_DIR)/$*/gonbad_adr.sv \
	  $(BENCH_FILES) > $(BENCH_LANES_DIR)/$*/build.log 2>&1 || { tail -20 $(BENCH_LANES_DIR)/$*/build.log; exit 1; }
	for run in workload cases; do \
	  $(BENCH_LANES_DIR)/$*/obj/bench +verilator+seed+1 +test=$$run +seed=1 +cases=$(BENCH_LANES_CASES) \
	    > $(BENCH_LANES_DIR)/$*/$$run.log 2>&1; \
	  status=$$?; \
	  grep -q '^BENCH PASS$$' $(BENCH_LANES_DIR)/$*/$$run.log && ! grep -q 'BENCH FAIL' $(BENCH_LANES_DIR)/$*/$$run.log \
	    && [ $$status -eq 0 ] || { tail -5 $(BENCH_LANES_DIR)/$*/$$run.log; echo "LANES = $* $$run: FAIL"; exit 1; }; \
	  echo "LANES = $* $$run: pass $$(grep -h '^FIGURE' $(BENCH_LANES_DIR)/$*/$$run.log)"; \
	done

# coverage and mutants of the RTL against the testbench
mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants --out build/signoff_mutants

# constraints and taps on the placed layout
early: flow-early

# own checks of the final layout that the sign-off command does not make
CHECKS_DIR = build/checks
FLUSH_CHAINS = $(shell sed -n 's/^export SCAN_CHAINS = //p' flow/config.mk)
CELL_LIBS = $(wildcard $(foreach vt,LVT SLVT RVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

chain-flush:
	python3 scripts/chain_flush.py --netlist $(FINAL_DIR)/gonbad_adr.v --chains $(FLOW_RESULTS)/scan_chains.txt \
	  --expect-chains $(FLUSH_CHAINS) --liberty $(CELL_LIBS) --memories rtl/sram/*.sv --out $(CHECKS_DIR)/chain_flush

layout-figures:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/layout_figures.py --def $(FINAL_DIR)/gonbad_adr.def --spef $(FINAL_DIR)/gonbad_adr.spef \
	  --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc --flow-home $(FLOW_HOME) \
	  --spare-prefix '$(SPARE_PREFIX)' --out $(CHECKS_DIR)/layout_figures > $(CHECKS_DIR)/layout_figures.txt; \
	  status=$$?; cat $(CHECKS_DIR)/layout_figures.txt; exit $$status

# The statement of work's report, written to doc/report.rst. It names the layout by its folder,
# the SHA-256 of its DEF and the last commit that changed SOW_FLOW_INPUTS, the paths the layout
# is built from. The top Makefile is not among them: its targets change without changing the
# layout, and its LANES default repeats that of tools/synth.mk. The router's reports of the
# layout's flow run give the overflow.
SOW_FLOW_INPUTS ?= rtl constraints flow tools design.json
SOW_CONGESTION ?= $(FLOW_REPORTS)/congestion.rpt
SOW_ROUTE_LOG ?= $(FLOW_WORK)/logs/asap7/gonbad_adr/base/5_1_grt.log
SOW_RST ?= doc/report.rst

sow-report:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/sow_report.py --def $(FINAL_DIR)/gonbad_adr.def --spef $(FINAL_DIR)/gonbad_adr.spef \
	  --sdc constraints/func.sdc --congestion $(SOW_CONGESTION) --route-log $(SOW_ROUTE_LOG) \
	  --flow-home $(FLOW_HOME) --out $(CHECKS_DIR)/sow_report --rst $(SOW_RST) --inputs $(SOW_FLOW_INPUTS) \
	  > $(CHECKS_DIR)/sow_report.txt; \
	  status=$$?; cat $(CHECKS_DIR)/sow_report.txt; exit $$status

# clock-to-output of each timing view against flat timing of the routed layout at its corner in
# OpenROAD, a timer other than the one that writes the views, at the 5 fF of the constraints.
# TOLERANCE is how much faster than flat timing a view may be, PESSIMISM how much slower. The
# limits come from release 1.2's views and stand (integration notes, section Views).
LIBERTY_CHECK_VIEW_SS ?= $(VIEWS_DIR)/gonbad_adr_slow.lib
LIBERTY_CHECK_VIEW_TT ?= $(VIEWS_DIR)/gonbad_adr_typical.lib
LIBERTY_CHECK_VIEW_FF ?= $(VIEWS_DIR)/gonbad_adr_fast.lib
LIBERTY_CHECK_TOLERANCE_SS = 0.8
LIBERTY_CHECK_TOLERANCE_TT = 0.6
LIBERTY_CHECK_TOLERANCE_FF = 0.25
LIBERTY_CHECK_PESSIMISM_SS = 1.5
LIBERTY_CHECK_PESSIMISM_TT = 1
LIBERTY_CHECK_PESSIMISM_FF = 0.75
LIBERTY_CHECK_PORTS = pt_out[0] pt_out[255] m_axis_tdata[0] m_axis_tdata[63] m_axis_tvalid s_axis_tready \
  ahb_hrdata[0] ahb_hreadyout
LIBERTY_CHECK_TARGETS = liberty-check-FF liberty-check-TT liberty-check-SS

.PHONY: $(LIBERTY_CHECK_TARGETS) liberty-check-fault

liberty-check: $(LIBERTY_CHECK_TARGETS)

$(LIBERTY_CHECK_TARGETS): liberty-check-%:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/liberty_check.py --liberty $(LIBERTY_CHECK_VIEW_$*) --corner $* --def $(FINAL_DIR)/gonbad_adr.def \
	  --spef $(FINAL_DIR)/gonbad_adr.spef --sdc constraints/func.sdc $(foreach port,$(LIBERTY_CHECK_PORTS),--port '$(port)') \
	  --tolerance $(LIBERTY_CHECK_TOLERANCE_$*) --pessimism $(LIBERTY_CHECK_PESSIMISM_$*) --flow-home $(FLOW_HOME) \
	  --out $(CHECKS_DIR)/liberty_check_$* > $(CHECKS_DIR)/liberty_check_$*.txt; \
	  status=$$?; cat $(CHECKS_DIR)/liberty_check_$*.txt; exit $$status

# The SS comparison on a copy of the slow view in which the load index of the tables of pt_out[0]
# is raised by that port's own net in the block (1.2709 fF), as the writer gives it. It must fail.
LIBERTY_CHECK_FAULT_DIR = $(CHECKS_DIR)/liberty_check_fault

liberty-check-fault:
	mkdir -p $(LIBERTY_CHECK_FAULT_DIR)
	awk -v pin='pin("pt_out[0]")' -v shift=1.2709 \
	  'index($$0, "pin(\"") { inside = index($$0, pin) > 0 } \
	  inside && /index_2\("/ { match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), loads, ","); \
	    text = ""; for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") (loads[i] + shift); \
	    $$0 = substr($$0, 1, RSTART) text substr($$0, RSTART + RLENGTH - 1); tables++ } \
	  { print } END { exit tables == 0 }' $(LIBERTY_CHECK_VIEW_SS) > $(LIBERTY_CHECK_FAULT_DIR)/gonbad_adr_slow.lib
	$(MAKE) --no-print-directory liberty-check-SS CHECKS_DIR=$(LIBERTY_CHECK_FAULT_DIR) \
	  LIBERTY_CHECK_VIEW_SS=$(LIBERTY_CHECK_FAULT_DIR)/gonbad_adr_slow.lib

# worst slack at the port groups in functional mode, at the slow and fast corners
port-slack:
	mkdir -p $(CHECKS_DIR)
	for corner in SS FF; do \
	  FLOW_HOME=$(FLOW_HOME) LAYOUT_CORNER=$$corner LAYOUT_DEF=$(abspath $(FINAL_DIR))/gonbad_adr.def \
	    LAYOUT_SPEF=$(abspath $(FINAL_DIR))/gonbad_adr.spef LAYOUT_PARASITICS=spef LAYOUT_SDC=$(CURDIR)/constraints/func.sdc \
	    LAYOUT_WORK=$(abspath $(CHECKS_DIR)) LAYOUT_OUT=$(abspath $(CHECKS_DIR))/port_slack_$$corner.txt \
	    openroad -exit -no_init -threads 3 scripts/port_slack.tcl > $(CHECKS_DIR)/port_slack_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/port_slack_$$corner.log; exit 1; }; \
	  cat $(CHECKS_DIR)/port_slack_$$corner.txt; \
	done

# worst setup and hold slack of each port group with the SDC view of each mode and corner against
# that with the constraints, at SS, TT and FF
VIEW_TIMING_ARGUMENTS = --def $(FINAL_DIR)/gonbad_adr.def --spef $(FINAL_DIR)/gonbad_adr.spef --flow-home $(FLOW_HOME) \
  --constraints func=constraints/func.sdc --constraints shift=constraints/shift.sdc --timer $(LAYOUT_EXE) --jobs 2 --threads 2
VIEW_TIMING_VIEWS = $(foreach mode,func shift,--view $(mode):SS=$(VIEWS_DIR)/gonbad_adr_$(mode)_slow.sdc \
  --view $(mode):TT=$(VIEWS_DIR)/gonbad_adr_$(mode)_typical.sdc --view $(mode):FF=$(VIEWS_DIR)/gonbad_adr_$(mode)_fast.sdc)

view-timing:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/view_timing.py $(VIEW_TIMING_ARGUMENTS) $(VIEW_TIMING_VIEWS) --out $(CHECKS_DIR)/view_timing \
	  > $(CHECKS_DIR)/view_timing.txt; \
	  status=$$?; cat $(CHECKS_DIR)/view_timing.txt; exit $$status

# The same comparison in functional mode at TT on a copy of that corner's view in which the
# minimum input delay of one port is 50 ps lower. It must fail on the hold of that port's group.
VIEW_TIMING_FAULT_PORT ?= pt_in[210]
VIEW_TIMING_FAULT_DIR = $(CHECKS_DIR)/view_timing_fault

view-timing-fault:
	mkdir -p $(VIEW_TIMING_FAULT_DIR)
	awk -v ports='[get_ports {$(VIEW_TIMING_FAULT_PORT)}]' \
	  '$$1 == "set_input_delay" && index($$0, "-min -add_delay " ports) { $$2 = sprintf("%.4f", $$2 - 50); count++ } \
	  { print } END { exit count != 1 }' $(VIEWS_DIR)/gonbad_adr_func_typical.sdc \
	  > $(VIEW_TIMING_FAULT_DIR)/gonbad_adr_func_typical.sdc
	python3 scripts/view_timing.py $(VIEW_TIMING_ARGUMENTS) --view func:TT=$(VIEW_TIMING_FAULT_DIR)/gonbad_adr_func_typical.sdc \
	  --mode func --corner TT --out $(VIEW_TIMING_FAULT_DIR) > $(VIEW_TIMING_FAULT_DIR).txt; \
	  status=$$?; cat $(VIEW_TIMING_FAULT_DIR).txt; exit $$status

# Timing by class (plan, section Speed grade 1.5 GHz): every endpoint's worst path down to a bar
# on the final layout, at SS for setup in func and at FF for hold in func and shift, grouped by
# scripts/speed_classes.py, which fails on a path that fits no class.
SPEED_DIR = $(CHECKS_DIR)/speed
SPEED_RUNS = func:SS:max:150 func:FF:min:20 shift:FF:min:20

speed-timing:
	mkdir -p $(SPEED_DIR)
	for run in $(SPEED_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); name=$$1_$$2_$$3; \
	  FLOW_HOME=$(FLOW_HOME) LAYOUT_CORNER=$$2 LAYOUT_DEF=$(abspath $(FINAL_DIR))/gonbad_adr.def \
	    LAYOUT_SPEF=$(abspath $(FINAL_DIR))/gonbad_adr.spef LAYOUT_PARASITICS=spef \
	    LAYOUT_SDC=$(CURDIR)/constraints/$$1.sdc LAYOUT_WORK=$(abspath $(SPEED_DIR)) SPEED_DELAY=$$3 \
	    SPEED_SLACK_MAX=$$4 LAYOUT_OUT=$(abspath $(SPEED_DIR))/$$name.txt \
	    openroad -exit -no_init -threads 3 scripts/speed_paths.tcl > $(SPEED_DIR)/$$name.log 2>&1 \
	    || { tail -5 $(SPEED_DIR)/$$name.log; exit 1; }; \
	  python3 scripts/speed_classes.py $(SPEED_DIR)/$$name.txt > $(SPEED_DIR)/$$name.classes.txt; \
	  status=$$?; cat $(SPEED_DIR)/$$name.classes.txt; [ $$status -eq 0 ] || exit $$status; \
	done

# The classes of the setup list with one path added whose units fit no class: it must fail.
speed-timing-fault:
	mkdir -p $(SPEED_DIR)
	sed '/^# worst/i -1.0 u_nowhere.from_reg/QN u_nowhere.to_reg/D clk clk' $(SPEED_DIR)/func_SS_max.txt \
	  > $(SPEED_DIR)/fault.txt
	python3 scripts/speed_classes.py $(SPEED_DIR)/fault.txt > $(SPEED_DIR)/fault.classes.txt 2>&1; \
	  status=$$?; grep -F 'other (u_nowhere to u_nowhere)' $(SPEED_DIR)/fault.classes.txt; \
	  echo "fault: a path from u_nowhere to u_nowhere added, expected exit 1 and that path under other"; \
	  [ $$status -eq 1 ] && grep -qF 'other (u_nowhere to u_nowhere)' $(SPEED_DIR)/fault.classes.txt \
	    || { echo "speed-timing-fault: the classes did not fail for that reason"; exit 1; }; \
	  echo "speed-timing-fault: failed as expected"

# Clock tree of the final layout by buffer master: the cells that the tree builder made
# (scripts/clock_tree_cells.tcl), counted by master. The tree's power, skew, insertion delay and
# port skew are the sign-off's (clocks and power checks).
TREE_CELLS = $(CHECKS_DIR)/clock_tree_cells

clock-tree-cells:
	mkdir -p $(CHECKS_DIR)
	TREE_DATABASE=$(FINAL_DIR)/gonbad_adr.odb TREE_OUT=$(TREE_CELLS).tsv TREE_SPARE_PREFIX='$(SPARE_PREFIX)' \
	  $(LAYOUT_EXE) -exit -no_init -threads 1 scripts/clock_tree_cells.tcl > $(TREE_CELLS).log 2>&1 \
	  || { tail -3 $(TREE_CELLS).log; exit 1; }
	awk -F '\t' '$$1 == "cell" { count[$$3]++; total++ } END { if (!total) exit 1; \
	  for (master in count) printf "%-28s %5d\n", master, count[master]; printf "%-28s %5d\n", "all", total }' \
	  $(TREE_CELLS).tsv | sort > $(TREE_CELLS).txt || { echo "no tree cell in $(TREE_CELLS).tsv"; exit 1; }
	cat $(TREE_CELLS).txt

# pin table of the integration notes, from the committed abstract
pin-table:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/pin_table.py --lef views/gonbad_adr.lef --source views/gonbad_adr.lef > $(CHECKS_DIR)/pins.rst
	mv $(CHECKS_DIR)/pins.rst doc/pins.rst

# Release 2.0 replaces release 1.3 in place: the same outline and every pin in the same place.
# views/release_1.3_pins.txt is the pin list of release 1.3's abstract (macro, size, origin, and
# each pin's direction, use, layers and rectangles). pin-list writes it again from
# views/gonbad_adr.lef, for the record, and only while that file is still release 1.3's, as at the
# release commit; pin-check compares the abstract in VIEWS_DIR with it.
PIN_LIST = views/release_1.3_pins.txt
PIN_LIST_RELEASE = 4702345

.PHONY: pin-list pin-check pin-check-fault

pin-list:
	git show $(PIN_LIST_RELEASE):views/gonbad_adr.lef | cmp -s - views/gonbad_adr.lef \
	  || { echo "views/gonbad_adr.lef is not release 1.3's abstract of commit $(PIN_LIST_RELEASE)"; exit 1; }
	python3 scripts/pin_list.py write --lef views/gonbad_adr.lef --output $(PIN_LIST) \
	  --source "release 1.3's abstract as at release commit $(PIN_LIST_RELEASE), by make pin-list"

pin-check:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/pin_list.py compare --lef $(VIEWS_DIR)/gonbad_adr.lef --list $(PIN_LIST) \
	  --output $(CHECKS_DIR)/pin_list.txt > $(CHECKS_DIR)/pin_check.txt; \
	  status=$$?; cat $(CHECKS_DIR)/pin_check.txt; exit $$status

# The same check on a copy of the abstract in which the rectangle of one pin on a vertical layer
# is moved along its edge by one track of that layer, the x pitch of the platform's tracks. It
# must fail on that pin alone, as moved by that pitch.
PIN_CHECK_FAULT_PIN ?= clk
PIN_CHECK_FAULT_LAYER ?= M5
PIN_CHECK_FAULT_DIR = $(CHECKS_DIR)/pin_check_fault

pin-check-fault:
	mkdir -p $(PIN_CHECK_FAULT_DIR)
	pitch=$$(awk -v layer=$(PIN_CHECK_FAULT_LAYER) '$$1 == "make_tracks" && $$2 == layer \
	  { for (i = 3; i < NF; i++) if ($$i == "-x_pitch") print $$(i + 1) + 0; exit }' \
	  $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl); \
	  test -n "$$pitch" || { echo "no x pitch of $(PIN_CHECK_FAULT_LAYER) in the platform's tracks"; exit 1; }; \
	  awk -v pin='$(PIN_CHECK_FAULT_PIN)' -v layer=$(PIN_CHECK_FAULT_LAYER) -v step=$$pitch \
	    '$$1 == "PIN" { inside = $$2 == pin } $$1 == "END" && $$2 == pin { inside = 0 } \
	    inside && $$1 == "LAYER" { right = $$2 == layer } \
	    inside && $$1 == "RECT" { if (!right) exit 2; $$2 = sprintf("%.3f", $$2 + step); $$4 = sprintf("%.3f", $$4 + step); count++ } \
	    { print } END { exit count != 1 }' $(VIEWS_DIR)/gonbad_adr.lef > $(PIN_CHECK_FAULT_DIR)/gonbad_adr.lef \
	    || { echo "pin $(PIN_CHECK_FAULT_PIN) has not one rectangle, on $(PIN_CHECK_FAULT_LAYER), in the abstract"; exit 1; }; \
	  reason="pin $(PIN_CHECK_FAULT_PIN) moved by x $$pitch y 0:"; \
	  python3 scripts/pin_list.py compare --lef $(PIN_CHECK_FAULT_DIR)/gonbad_adr.lef --list $(PIN_LIST) \
	    > $(PIN_CHECK_FAULT_DIR).txt; \
	  status=$$?; cat $(PIN_CHECK_FAULT_DIR).txt; \
	  echo "fault: pin $(PIN_CHECK_FAULT_PIN) moved by one $(PIN_CHECK_FAULT_LAYER) track, expected exit 1, one difference and: $$reason"; \
	  [ $$status -eq 1 ] && grep -qF "$$reason" $(PIN_CHECK_FAULT_DIR).txt && grep -q '; 1 difference$$' $(PIN_CHECK_FAULT_DIR).txt \
	    || { echo "pin-check-fault: the check did not fail for that reason"; exit 1; }; \
	  echo "pin-check-fault: failed as expected"

# committed copies of the small hand-off views
VIEW_FILES = gonbad_adr.lef $(foreach corner,slow typical fast,gonbad_adr_$(corner).lib \
  gonbad_adr_func_$(corner).sdc gonbad_adr_shift_$(corner).sdc)

views-copy:
	mkdir -p views
	rm -f views/gonbad_adr_*.lib views/gonbad_adr_*.sdc
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) views/

# hold buffers of the final layout by endpoint class
hold-buffers:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/hold_buffers.py --netlist $(FINAL_DIR)/gonbad_adr.v --def $(FINAL_DIR)/gonbad_adr.def \
	  --flow-home $(FLOW_HOME) --expect-some > $(CHECKS_DIR)/hold_buffers.txt; \
	  status=$$?; cat $(CHECKS_DIR)/hold_buffers.txt; exit $$status

# power by class and unit, from the power check of a sign-off run on the layout in FINAL_DIR
POWER_SIGNOFF ?= build/signoff/gonbad_adr
POWER_LIMITS ?= signoff/gonbad_adr_1500.limits.toml
POWER_RST ?= $(CHECKS_DIR)/power_table.rst

power-table:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/power_table.py --signoff $(POWER_SIGNOFF) --final-dir $(FINAL_DIR) --limits $(POWER_LIMITS) \
	  --rst $(POWER_RST) > $(CHECKS_DIR)/power_table.txt; \
	  status=$$?; cat $(CHECKS_DIR)/power_table.txt; exit $$status

# spare cell islands of the final layout against the settings of flow/config.mk, which the
# platform's make reads. The island count is that of the flow run's clock tree step log.
SPARE_SETTING = $(shell $(MAKE) --no-print-directory -s -f flow/config.mk --eval 'value: ; @echo $$($(1))' value)
SPARE_PREFIX = $(call SPARE_SETTING,SPARE_PREFIX)
SPARE_LOG ?= $(FLOW_WORK)/logs/asap7/gonbad_adr/base/4_1_cts.log
SPARE_ISLANDS ?= $(shell sed -n 's/.*spare cells: \([0-9]*\) islands of [0-9]* cells.*/\1/p' $(SPARE_LOG) | tail -n 1)
SPARE_CHAINS ?= $(firstword $(wildcard $(FINAL_DIR)/scan_chains.txt) $(FLOW_RESULTS)/scan_chains.txt)
# bar of the plan, section "Spare cells", subsection "Distance"
SPARE_MAX_DISTANCE = 25
# spares used by a change in metal, as MASTER:COUNT, and the prefix that such a change gives them;
# none on a layout of the flow
SPARE_USED ?=
ECO_PREFIX ?= eco_
SPARE_CHECK_ARGUMENTS = --chains $(SPARE_CHAINS) --flow-home $(FLOW_HOME) --prefix '$(SPARE_PREFIX)' \
  --used-prefix '$(ECO_PREFIX)' $(addprefix --expect-used ,$(SPARE_USED)) \
  --cells '$(call SPARE_SETTING,SPARE_CELLS)' --tie-cell '$(call SPARE_SETTING,SPARE_TIE_CELL)' \
  --tie-fanout '$(call SPARE_SETTING,SPARE_TIE_FANOUT)' --min-islands '$(SPARE_ISLANDS)' \
  --max-distance $(SPARE_MAX_DISTANCE) --clock clk --clock hclk

spare-check:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/spare_check.py $(SPARE_CHECK_ARGUMENTS) --def $(FINAL_DIR)/gonbad_adr.def \
	  --netlist $(FINAL_DIR)/gonbad_adr.v > $(CHECKS_DIR)/spare_check.txt; \
	  status=$$?; cat $(CHECKS_DIR)/spare_check.txt; exit $$status

# The same check on two broken copies of the final layout and on a wrong list of used spares,
# each of which must fail for its own reason: the A input of one free NAND2 spare taken off its
# tie net in the DEF, the first island of the DEF removed from the DEF and the netlist, and one
# more used spare of the first master of SPARE_USED (of the island mix where SPARE_USED is empty)
# expected than the layout holds.
SPARE_FAULT_DIR = $(CHECKS_DIR)/spare_fault

spare-check-fault: spare-check-fault-input spare-check-fault-island spare-check-fault-used

spare-check-fault-input:
	mkdir -p $(SPARE_FAULT_DIR)/input
	pin=$$(grep -o -m 1 '( $(SPARE_PREFIX)i[0-9]*_[0-9]*_NAND2x1_0 A )' $(FINAL_DIR)/gonbad_adr.def); \
	  test -n "$$pin" || { echo "no NAND2x1 spare input on a net in $(FINAL_DIR)/gonbad_adr.def"; exit 1; }; \
	  sed "0,/$$pin/s///" $(FINAL_DIR)/gonbad_adr.def > $(SPARE_FAULT_DIR)/input/gonbad_adr.def; \
	  set -- $$pin; reason="input $$2/$$3 on no net"; \
	  python3 scripts/spare_check.py $(SPARE_CHECK_ARGUMENTS) --def $(SPARE_FAULT_DIR)/input/gonbad_adr.def \
	    --netlist $(FINAL_DIR)/gonbad_adr.v > $(SPARE_FAULT_DIR)/input.txt; \
	  status=$$?; cat $(SPARE_FAULT_DIR)/input.txt; \
	  echo "fault: $$2/$$3 taken off its net, expected exit 1 and: $$reason"; \
	  [ $$status -eq 1 ] && grep -qF "$$reason" $(SPARE_FAULT_DIR)/input.txt \
	    || { echo "spare-check-fault-input: the check did not fail for that reason"; exit 1; }; \
	  echo "spare-check-fault-input: failed as expected"

spare-check-fault-island:
	mkdir -p $(SPARE_FAULT_DIR)/island
	island=$$(grep -o -m 1 -- '- $(SPARE_PREFIX)i[0-9]*_[0-9]*_' $(FINAL_DIR)/gonbad_adr.def | cut -c 3-); \
	  test -n "$$island" || { echo "no spare cell in $(FINAL_DIR)/gonbad_adr.def"; exit 1; }; \
	  for view in def v; do \
	    awk -v island=$$island '($$1 == "-" || $$1 == "wire" || $$1 ~ /_ASAP7_75t_/) && index($$2, island) == 1 { skip = 1 } \
	      skip { skip = $$NF !~ /;$$/; count++; next } { print } END { exit count == 0 }' \
	      $(FINAL_DIR)/gonbad_adr.$$view > $(SPARE_FAULT_DIR)/island/gonbad_adr.$$view \
	      || { echo "island $$island not found in gonbad_adr.$$view"; exit 1; }; \
	  done; \
	  reason="islands in the DEF, at least $(SPARE_ISLANDS) expected"; \
	  python3 scripts/spare_check.py $(SPARE_CHECK_ARGUMENTS) --def $(SPARE_FAULT_DIR)/island/gonbad_adr.def \
	    --netlist $(SPARE_FAULT_DIR)/island/gonbad_adr.v > $(SPARE_FAULT_DIR)/island.txt; \
	  status=$$?; cat $(SPARE_FAULT_DIR)/island.txt; \
	  echo "fault: island $${island%_} removed, expected exit 1 and: $$reason"; \
	  [ $$status -eq 1 ] && grep -qF "$$reason" $(SPARE_FAULT_DIR)/island.txt \
	    || { echo "spare-check-fault-island: the check did not fail for that reason"; exit 1; }; \
	  echo "spare-check-fault-island: failed as expected"

spare-check-fault-used:
	mkdir -p $(SPARE_FAULT_DIR)/used
	rm -f $(SPARE_FAULT_DIR)/used/spare_check.txt
	set -- $(or $(SPARE_USED),$(firstword $(call SPARE_SETTING,SPARE_CELLS)):0); \
	  master=$${1%:*}; count=$${1##*:}; shift; \
	  reason="used spares $$master: $$count, $$((count + 1)) expected"; \
	  $(MAKE) --no-print-directory spare-check CHECKS_DIR=$(SPARE_FAULT_DIR)/used \
	    SPARE_USED="$$master:$$((count + 1)) $$*"; \
	  status=$$?; \
	  echo "fault: $$master:$$((count + 1)) expected instead of $$count, expected a failure and: $$reason"; \
	  [ $$status -ne 0 ] && grep -qF "$$reason" $(SPARE_FAULT_DIR)/used/spare_check.txt \
	    || { echo "spare-check-fault-used: the check did not fail for that reason"; exit 1; }; \
	  echo "spare-check-fault-used: failed as expected"

# Router violations and slack of the routed layout: the violations that the last detailed route
# left (flow/route_eco.tcl), and the worst setup and hold slack in functional mode at each corner
# of the flow, from the final timing report (flow/final_report.tcl) on the final SPEF. Each one
# fails unless signoff/pending lists it, under route_drc, route_setup_CORNER or route_hold_CORNER.
# The shift mode is not in that report, so it is not checked here.
ROUTE_DRC ?= $(FLOW_REPORTS)/5_route_drc_eco.rpt
ROUTE_TIMING ?= $(FLOW_REPORTS)/6_final_timing.rpt
ROUTE_PENDING ?= signoff/pending
ROUTE_CORNERS = $(shell sed -n 's/^export CORNERS = //p' flow/config.mk)

.PHONY: route-check route-check-fault route-check-fault-inputs route-check-fault-drc route-check-fault-slack \
  route-check-fault-listed

route-check:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/route_check.py --drc $(ROUTE_DRC) --timing $(ROUTE_TIMING) $(addprefix --corner ,$(ROUTE_CORNERS)) \
	  --pending $(ROUTE_PENDING) > $(CHECKS_DIR)/route_check.txt; \
	  status=$$?; cat $(CHECKS_DIR)/route_check.txt; exit $$status

# The same check on copies of the two reports, with a copy of the pending list that has neither
# row: one short added to the DRC report, and one hold endpoint at -1 ps added to the fast
# corner's list of the timing report, with the report's worst hold slack set to it. Each must
# fail for its own item alone. With a row for each added to the list, both copies together pass.
ROUTE_FAULT_DIR = $(CHECKS_DIR)/route_check_fault
ROUTE_FAULT_CORNER = fast
ROUTE_FAULT_HOLD = route_hold_$(ROUTE_FAULT_CORNER)

route-check-fault: route-check-fault-drc route-check-fault-slack route-check-fault-listed

route-check-fault-inputs:
	mkdir -p $(ROUTE_FAULT_DIR)
	cp $(ROUTE_DRC) $(ROUTE_FAULT_DIR)/drc.rpt
	printf 'violation type: Short\n\tsrcs: net:route_fault_a net:route_fault_b\n\tbbox = (10.0000, 20.0000) - (10.0720, 20.0360) on Layer M3\n' \
	  >> $(ROUTE_FAULT_DIR)/drc.rpt
	awk -v corner=$(ROUTE_FAULT_CORNER) '/^worst slack min / { $$0 = "worst slack min -1.0"; worst++ } \
	  /^corner / { inside = $$2 == corner } { print } inside && /^min_delay\/hold group / { hold = 1 } \
	  inside && hold && /^-+$$/ && !added { print "u_route_fault.hold_reg/D (DFFHQNx1_ASAP7_75t_L)  20.00  19.00  -1.00 (VIOLATED)"; added = 1 } \
	  END { exit !(worst == 1 && added) }' $(ROUTE_TIMING) > $(ROUTE_FAULT_DIR)/timing.rpt \
	  || { echo "no hold list of corner $(ROUTE_FAULT_CORNER) or no worst hold slack in $(ROUTE_TIMING)"; exit 1; }
	awk '$$1 != "route_drc" && $$1 != "$(ROUTE_FAULT_HOLD)"' $(ROUTE_PENDING) > $(ROUTE_FAULT_DIR)/pending_none
	cp $(ROUTE_FAULT_DIR)/pending_none $(ROUTE_FAULT_DIR)/pending_listed
	printf 'route_drc  1 short added to a copy of the report\n$(ROUTE_FAULT_HOLD)  -1.00 ps added to a copy of the report\n' \
	  >> $(ROUTE_FAULT_DIR)/pending_listed

route-check-fault-drc: route-check-fault-inputs
	count=$$(grep -c '^violation type: ' $(ROUTE_DRC)); \
	  reason="fail: route_drc: $$((count + 1)) violation"; \
	  $(MAKE) --no-print-directory route-check CHECKS_DIR=$(ROUTE_FAULT_DIR)/drc ROUTE_DRC=$(ROUTE_FAULT_DIR)/drc.rpt \
	    ROUTE_PENDING=$(ROUTE_FAULT_DIR)/pending_none; \
	  status=$$?; \
	  echo "fault: one short added to the DRC report, expected a failure and: $$reason"; \
	  [ $$status -ne 0 ] && grep -qF "$$reason" $(ROUTE_FAULT_DIR)/drc/route_check.txt \
	    && [ $$(grep -c '^fail: ' $(ROUTE_FAULT_DIR)/drc/route_check.txt) -eq 1 ] \
	    || { echo "route-check-fault-drc: the check did not fail for that reason alone"; exit 1; }; \
	  echo "route-check-fault-drc: failed as expected"

route-check-fault-slack: route-check-fault-inputs
	reason="fail: $(ROUTE_FAULT_HOLD): -1.00 ps"; \
	  $(MAKE) --no-print-directory route-check CHECKS_DIR=$(ROUTE_FAULT_DIR)/slack ROUTE_TIMING=$(ROUTE_FAULT_DIR)/timing.rpt \
	    ROUTE_PENDING=$(ROUTE_FAULT_DIR)/pending_none; \
	  status=$$?; \
	  echo "fault: a hold endpoint at -1 ps added to the timing report, expected a failure and: $$reason"; \
	  [ $$status -ne 0 ] && grep -qF "$$reason" $(ROUTE_FAULT_DIR)/slack/route_check.txt \
	    && [ $$(grep -c '^fail: ' $(ROUTE_FAULT_DIR)/slack/route_check.txt) -eq 1 ] \
	    || { echo "route-check-fault-slack: the check did not fail for that reason alone"; exit 1; }; \
	  echo "route-check-fault-slack: failed as expected"

route-check-fault-listed: route-check-fault-inputs
	$(MAKE) --no-print-directory route-check CHECKS_DIR=$(ROUTE_FAULT_DIR)/listed ROUTE_DRC=$(ROUTE_FAULT_DIR)/drc.rpt \
	  ROUTE_TIMING=$(ROUTE_FAULT_DIR)/timing.rpt ROUTE_PENDING=$(ROUTE_FAULT_DIR)/pending_listed \
	  || { echo "route-check-fault-listed: the check failed with both items listed"; exit 1; }
	grep -q '^route_drc .* listed ' $(ROUTE_FAULT_DIR)/listed/route_check.txt \
	  && grep -q '^$(ROUTE_FAULT_HOLD) .* listed ' $(ROUTE_FAULT_DIR)/listed/route_check.txt \
	  || { echo "route-check-fault-listed: the two items are not shown as listed"; exit 1; }
	echo "route-check-fault-listed: passed with both items listed, as expected"

checks: four-state equiv chain-flush layout-figures sow-report liberty-check view-timing hold-buffers spare-check pin-check \
  speed-timing clock-tree-cells route-check

# the whole sign-off on the final layout, then the own checks; SIGNOFF_FLAGS=--release applies
# the release bars
SIGNOFF_FLAGS ?=

signoff: views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/gonbad_adr -j 4
	$(MAKE) checks

test: model-test cases-check lint bench

ci: model-test cases-check lint bench bench-lanes mutants synth flow-final route-check route-check-fault flow-check early equiv

clean:
	rm -rf build/*
