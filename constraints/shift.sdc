# tester clocks
# The tester drives both clock ports at 200 MHz and in phase, so paths between them (lockup latches
# between chains) are timed as synchronous.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan enable
# scan_en is held high while shifting, so every flip-flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# neighbouring blocks and tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# core clock ports
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready pt_in[*] scan_in[*]}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast pt_out[*] scan_out[*]}]
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# fabric clock ports
set bus_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 2000 $bus_in
set_input_delay {*}$fabric -min 0 $bus_in
set bus_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric -max 2000 $bus_out
set_output_delay {*}$fabric -min 0 $bus_out

# resets
# rst_n stays asynchronous in shift, and the tester holds it high. Its bound is one tester period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n]
# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]
# hresetn likewise, bounded to one tester period
set_max_delay -ignore_clock_latency 5000 -from [get_ports hresetn]
# no hold check on the asynchronous fabric reset
set_false_path -hold -from [get_ports hresetn]
