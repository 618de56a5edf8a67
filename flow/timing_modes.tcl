# constraints again, against the built tree
# The port budgets count from the registers' mean clock arrival, which exists only once the
# tree stands.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# hold of the shift mode
# The timer keeps the scan flip-flops' checks whatever scan_en holds, so the paths along each
# chain are timed in this mode as well. The shift mode also times the scan inputs, at a minimum
# delay of 0 from the registers' mean clock arrival, and the paths between clk and hclk, whose
# tester clocks are in phase, as synchronous. The functional constraints have no hold check on
# either, so the flow takes those exceptions back and sets that delay, and its hold repair
# then covers both modes.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports {scan_in[*]}]
