source $::env(FLOW_SCRIPTS)/netlist.tcl

set block [ord::get_db_block]
# the router's result and its extracted wires
# Extraction drops the router's patches from the database that it runs on, so it runs on a
# copy in a session of its own and this session keeps its wires.
set first $::env(RESULTS_DIR)/5_2_route_first.odb
set spef $::env(RESULTS_DIR)/5_2_route_first.spef
write_db $first
set ::env(EXTRACT_DB) $first
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -threads $::env(NUM_CORES) -no_init -exit $::env(FLOW_SCRIPTS)/extract.tcl \
  > $::env(LOG_DIR)/5_2_extract.log 2>@1
read_spef -corner slow $spef
read_spef -corner fast $spef
source $::env(FLOW_SCRIPTS)/timing_modes.tcl

global_route -start_incremental
source $::env(FLOW_SCRIPTS)/clock_trim.tcl

# hold on the extracted wires
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# placement regions end here
# The regions only steered placement. The hold buffers of this stage may land anywhere, and the
# final placement check then holds no cell to a region.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
source $::env(FLOW_SCRIPTS)/vt_recovery.tcl
# slews on the extracted wires, the scan enable tree's included
# The functional constraints hold scan_en at 0, so the flow's timer gives its tree no slew and
# no repair step saw it, while sign-off checks the slew limit on it from the port's driving
# cell: an inverter of the tree drove three BUFx12f at 333 ps against the cells' limit of
# 320 ps. Design repair on the extracted wires runs with scan_en free, and aims
# ROUTE_SLEW_MARGIN (%) under the limit, before the final detailed route.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
