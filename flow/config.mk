export DESIGN_NAME = gonbad_adr
export PLATFORM = asap7

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_SCRIPTS

# libraries
# LVT is the main flavour and SLVT is spent on the tight paths. RVT is loaded only
# because the port drivers of the constraints are RVT buffers; the repairs may not use it.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x128 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# floorplan
# The core size comes from the outline calculation on the synthesized area
# (core area = (cells with scan + taps + macros) / 0.56, width = 1.4 x height).
# Rows are 0.270 um and sites 0.054 um, and both sizes lie on that grid.
export CORE_WIDTH ?= 307.692
export CORE_HEIGHT ?= 219.780
export CORE_MARGIN_X = 1.890
export CORE_MARGIN_Y = 1.350
export DIE_AREA = 0 0 \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN_X), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y) }')
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(CORE_WIDTH) + $(CORE_MARGIN_X), $(CORE_HEIGHT) + $(CORE_MARGIN_Y) }')
# Each bank's wrapper registers and hold buffers measure about 45 um2 on the 8-lane layouts,
# far less than the channel beside its pin edge holds. The channel was 6 um at 11 lanes; at 4
# um the layout routed without violations, and the 8 um freed widen the centre column.
export BANK_CHANNEL = 4.0
export CORRIDOR_HEIGHT = 10.0
export PASS_THROUGH_PORT_DEPTH = 5.0
export CORRIDOR_CROSSING_DENSITY = 30
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAP_DISTANCE = 25.0
# The floorplan step resizes before any later step has set the barred cells.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export SCAN_CHAINS = 24
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
# pins where release 1.0 put them (flow/pins.tcl)
export PIN_POSITIONS = $(FLOW_SCRIPTS)/pin_positions.tsv
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/keepouts.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl

# placement
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place.tcl

# spare cells (flow/spare_cells.tcl, run by the tree step's hook after the tree)
export SPARE_PREFIX = spare_
SPARE_LVT = SDFHx1 INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AO21x1 OA21x2 XOR2x1 XNOR2x1 AO22x1 \
  AND4x1 TIEHIx1
SPARE_SLVT = INVx4 BUFx4
export SPARE_CELLS = $(foreach cell,$(SPARE_LVT),$(cell)_ASAP7_75t_L) $(foreach cell,$(SPARE_SLVT),$(cell)_ASAP7_75t_SL)
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_TIE_FANOUT = 12
export SPARE_PITCH = 22
# A grid point has an island where a place free of fixed objects lies within SPARE_SEARCH um.
export SPARE_SEARCH = 11
export SPARE_ROWS = 2 5
# The island is packed in the rows of one of the shapes of SPARE_ROWS where row space free of
# every cell lies for it within SPARE_PACK um of its grid point, and otherwise placed cell by cell,
# each cell in the free stretch nearest the point. A packed island farther from its point leaves
# less of the 3 um that the plan's distance bar allows beyond the grid pitch (section Spare
# cells, Distance).
export SPARE_PACK = 2
# the port strips of the pass-through bus are full of port buffers
export SPARE_KEEP_OUT = pt_ports_in pt_ports_out
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# parasitics of every stage
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
# The trunk and the trees are built of SLVT buffers. Against LVT ones the registers' mean
# clock arrival at SS fell from 359 to 303 ps, and the hold buffers from 3,092 to 2,444.
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
CLOCK_TREE_CELLS = $(foreach size,4 4f 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CLOCK_TREE_OPTIONS ?= -buf_list {$(CLOCK_TREE_CELLS)}
export CLOCK_TRUNK_SETBACK = 3.0
export CLOCK_PAD_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
  BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export CLOCK_BALANCE_TOLERANCE = 3
export MEMORY_CLOCK_CELL = BUFx6f_ASAP7_75t_L
export MEMORY_PIN_CELL = BUFx12f_ASAP7_75t_L
export MEMORY_CLOCK_OFFSET = 60
export PASS_THROUGH_EARLY = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export TIMING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5
# Sign-off's extraction has read setup a few ps worse than the flow's own, so the repairs aim
# above zero.
export SETUP_SLACK_MARGIN = 15
# Design repair aims 10% under the cells' slew limit of 320 ps. With none, the long scan enable
# net to a bank read gate, which stands among its registers at the centre, came out at 324 ps
# in sign-off,
export SLEW_MARGIN = 10
# and after the hold repair on the extracted wires, 20% (flow/route_eco.tcl)
export ROUTE_SLEW_MARGIN = 20

# global route
# The flow's own repair of this stage is replaced by route_repair.tcl, which trims the
# pass-through clocks before it repairs.
export BUS_LAYER_ADJUSTMENT = 0.10
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route and its trim of the pass-through clocks
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_eco.tcl
export CLOCK_TRIM_TOLERANCE = 8
export CLOCK_TRIM_STEP = 20
# SLVT cells with at least this setup slack (ps) go back to LVT after the hold repair
export VT_RECOVERY_SLACK = 70
# and a round of it is taken back if the worst setup slack falls below the repairs' margin
export VT_RECOVERY_MARGIN = $(SETUP_SLACK_MARGIN)
# and cells that drive slews above this (ps) stay SLVT; the cells' Liberty limit is 320 ps
export VT_RECOVERY_SLEW = 200
# and cells whose drivers have less setup slack than the margin and this (ps) stay SLVT
export VT_RECOVERY_DRIVER_SLACK = 10
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
