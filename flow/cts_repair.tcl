source $::env(FLOW_SCRIPTS)/memory_clocks.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
write_db $::env(RESULTS_DIR)/4_1_clock_tree.odb

source $::env(FLOW_SCRIPTS)/timing_modes.tcl
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement

# islands of spare cells, into the row space that the placement leaves
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
check_placement -verbose

set ::clock_report_name 4_cts_timing.rpt
source $::env(FLOW_SCRIPTS)/clock_report.tcl
