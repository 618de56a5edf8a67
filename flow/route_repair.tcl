source $::env(FLOW_SCRIPTS)/netlist.tcl

# repair on the global routes
# The flow's own repair of this stage is skipped, so that the pass-through clocks are trimmed on
# the routed side branches before hold is repaired. Repaired first, the bus inputs took about a
# thousand hold buffers for a stage 1 clock that the trim then moved early.
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/timing_modes.tcl
estimate_parasitics -global_routing
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/clock_trim.tcl
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(FLOW_SCRIPTS)/route_report.tcl
