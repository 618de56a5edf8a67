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

# The platform sets the list of barred cells, and adds the fill cells of every threshold
# voltage, after the design's settings, so both go on the command line. The global route hook
# adds the router's own layer range for the pass-through bus to the flow's. DFFHQx4 has no scan
# twin, and RVT is loaded only for the port drivers. Fill goes in after routing, so it takes
# filler cells alone, of each threshold voltage that the rows hold, because decap cells there
# can break the spacing to the wires already routed.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
FLOW_FILL_CELLS = $(foreach flavour,L SL R,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
  SDC_FILE=$(FLOW_SDC) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  FILL_CELLS='$(FLOW_FILL_CELLS)' \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/global_route.tcl \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FINAL_DIR ?= $(FLOW_WORK)/final
VIEWS_DIR ?= $(CURDIR)/build/views
VIEW = FLOW_HOME=$(FLOW_HOME) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) \
  CONSTRAINTS_DIR=$(CURDIR)/constraints $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit flow/views.tcl

.PHONY: flow-netlist flow-floorplan flow-place flow-cts flow-grt flow-route flow-final views views-only \
  flow-power-sources flow-image flow-check flow-figures flow-early flow-clean

flow-netlist: synth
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

flow-route: flow-grt
	$(ORFS) route

# The sign-off and the views read the final layout at fixed paths. The DEF and the database
# are those written before extraction.
flow-final: flow-route
	$(ORFS) finish
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/gonbad_adr.def
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/gonbad_adr.gds
	cp $(FLOW_RESULTS)/6_final.odb $(FINAL_DIR)/gonbad_adr.odb
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/gonbad_adr.v
	cp $(FLOW_RESULTS)/6_final.spef $(FINAL_DIR)/gonbad_adr.spef

# Hand-off views, in one session for each corner's timing model and for each mode's constraints
# at each corner. ASAP7 has one set of extraction rules, so the slow and fast SPEF are the same
# extraction, which also serves the typical corner. views-only builds them from FINAL_DIR as it
# stands.
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift

views: flow-final
	$(MAKE) --no-print-directory views-only

views-only:
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/gonbad_adr_*.lib $(VIEWS_DIR)/gonbad_adr_*.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_KIND=liberty VIEW_CORNER=$$corner $(VIEW) > $(VIEWS_DIR)/liberty_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_DIR)/liberty_$$corner.log; exit 1; }; \
	  for mode in $(VIEW_MODES); do \
	    VIEW_KIND=constraints VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW) > $(VIEWS_DIR)/sdc_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(VIEWS_DIR)/sdc_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	VIEW_KIND=abstract VIEW_CORNER=slow $(VIEW) > $(VIEWS_DIR)/abstract.log 2>&1
	cp $(FINAL_DIR)/gonbad_adr.gds $(FINAL_DIR)/gonbad_adr.v $(VIEWS_DIR)/
	cp $(FINAL_DIR)/gonbad_adr.spef $(VIEWS_DIR)/gonbad_adr_slow.spef
	cp $(FINAL_DIR)/gonbad_adr.spef $(VIEWS_DIR)/gonbad_adr_fast.spef
	python3 scripts/view_checksums.py --views $(VIEWS_DIR) > $(VIEWS_DIR)/checksums.txt

flow-power-sources:
	python3 scripts/power_sources.py --def $(FINAL_DIR)/gonbad_adr.def --output signoff/power_sources.toml

# IMAGE_ONLY (a name pattern, such as spare_*) leaves only the macros and those cells in the picture
IMAGE_ONLY ?=

flow-image:
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(FLOW_RESULTS)/$(IMAGE_STAGE).def \
	  IMAGE_ONLY='$(IMAGE_ONLY)' IMAGE_PNG=$(FLOW_REPORTS)/$(IMAGE_STAGE)$(if $(IMAGE_ONLY),_only).png \
	  $(VIEWER_EXE) -exit -no_init flow/image.tcl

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
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff_early

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
