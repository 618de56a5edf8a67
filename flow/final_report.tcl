source $::env(FLOW_SCRIPTS)/netlist.tcl

# parasitics at both corners
# The flow's report reads its SPEF once for the session. Here each corner reads it on its own,
# as the sign-off does. ASAP7 has one set of extraction rules, so both corners share the file.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# functional constraints against the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set ::clock_report_name 6_final_timing.rpt
source $::env(FLOW_SCRIPTS)/clock_report.tcl

proc wire_length {nets} {
  set total 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr total [$wire getLength]
    }
  }
  expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set block [ord::get_db_block]
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    lappend signal_nets $net
  }
}
set bus_nets [lmap name [pass_through_nets] {$block findNet $name}]

sta::redirect_file_begin $::env(REPORTS_DIR)/6_final_layout.rpt
report_design_area
puts [format "routed wire length, signal and clock nets: %.0f um" [wire_length $signal_nets]]

# pass-through bus, stage 1 to stage 2
puts [format "pass-through hop: %d nets, %.0f um of wire" [llength $bus_nets] [wire_length $bus_nets]]
report_checks -scenes slow -path_delay max -from [get_cells {u_passthru.stage*}] \
  -to [get_cells {u_passthru.pt_out*}] -format end -group_path_count 5

# bank words into the lanes
report_checks -scenes slow -path_delay max -from [get_cells {u_bank*.rd_data*}] \
  -format end -group_path_count 5
report_checks -scenes slow -path_delay max -to [get_cells {u_lane*}] -format end -group_path_count 5
sta::redirect_file_end
