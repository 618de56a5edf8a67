source $::env(FLOW_SCRIPTS)/output_cells.tcl
write_def $::env(RESULTS_DIR)/3_place.def

# placed timing, worst at the slow corner
sta::redirect_file_begin $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -corner slow -path_delay max -group_path_count 20 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
