# layout flow on laypnr

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_EXE ?= /usr/local/bin/laypnr
VIEWER_EXE ?= openroad
FLOW_THREADS ?= 6

FLOW_NETLIST ?= $(CURDIR)/build/synth/gonbad_adr.v
FLOW_SDC ?= $(CURDIR)/constraints/func.sdc
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/gonbad_adr/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/gonbad_adr/base
IMAGE_STAGE ?= 3_place

# The platform sets the list of barred cells after the design's settings, so it goes on the
# command line. DFFHQx4 has no scan twin, and RVT is loaded only for the port drivers.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
  SDC_FILE=$(FLOW_SDC) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-netlist flow-floorplan flow-place flow-cts flow-grt flow-image flow-check flow-figures \
  flow-early flow-clean

flow-netlist:
	mkdir -p $(FLOW_RESULTS)
	cp -p $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp -p $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

flow-floorplan: flow-netlist
	$(ORFS) floorplan

flow-place: flow-floorplan
	$(ORFS) place

flow-cts: flow-place
	$(ORFS) cts

flow-grt: flow-cts
	$(ORFS) grt

flow-image:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(FLOW_RESULTS)/$(IMAGE_STAGE).def \
	  IMAGE_PNG=$(FLOW_REPORTS)/$(IMAGE_STAGE).png $(VIEWER_EXE) -exit -no_init flow/image.tcl

flow-check:
	python3 scripts/check_floorplan.py --config flow/config.mk --def $(FLOW_RESULTS)/3_place.def \
	  --flow-home $(FLOW_HOME)

flow-figures:
	python3 scripts/region_density.py --config flow/config.mk --def $(FLOW_RESULTS)/3_place.def \
	  --flow-home $(FLOW_HOME) > $(FLOW_REPORTS)/3_place_density.txt
	cat $(FLOW_REPORTS)/3_place_density.txt
	python3 scripts/congestion_count.py --config flow/config.mk --def $(FLOW_RESULTS)/3_place.def \
	  --flow-home $(FLOW_HOME) --report $(FLOW_REPORTS)/congestion.rpt > $(FLOW_REPORTS)/5_1_grt_overflow.txt
	cat $(FLOW_REPORTS)/5_1_grt_overflow.txt
	python3 scripts/congestion_map.py --def $(FLOW_RESULTS)/3_place.def --flow-home $(FLOW_HOME) \
	  --report $(FLOW_REPORTS)/congestion.rpt --png $(FLOW_REPORTS)/5_1_grt_congestion.png

flow-early:
	signoff run signoff/gonbad_adr.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff_early

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
