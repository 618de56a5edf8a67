# core clock: 1.5 GHz, the speed grade of release 2.0 (release 1.3 and earlier: 740.7 ps)
set core_period 666.7
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan enable
# scan_en is held low in functional mode, so every flip-flop takes its D input and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# neighbouring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# frame stream
set frame_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 333 $frame_in
set_input_delay {*}$core -min 0 $frame_in
set_output_delay {*}$core -max 333 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# result stream
set_input_delay {*}$core -max 296 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set result_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 296 $result_out
set_output_delay {*}$core -min 0 $result_out

# pass-through bus
set_input_delay {*}$core -max 407 [get_ports {pt_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 407 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pt_out[*]}]

# AHB-Lite slave
set bus_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1250 $bus_in
set_input_delay {*}$fabric -min 0 $bus_in
set bus_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric -max 1100 $bus_out
set_output_delay {*}$fabric -min 0 $bus_out

# resets
# rst_n is asserted at any time and released through the core reset synchroniser. Its assertion must
# reach the synchroniser within one core period, which the minimum reset length counts on.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]
# hresetn is asserted at any time and released through the fabric reset synchroniser. It gets the same
# bound as rst_n, one core period, so that both minimum reset lengths rest on the same figure.
set_max_delay -ignore_clock_latency $core_period -from [get_ports hresetn]
# no hold check on the asynchronous fabric reset
set_false_path -hold -from [get_ports hresetn]

# scan ports
# scan_in and scan_out carry no data in this mode and have a port budget only in shift. Once the layout has
# swapped in the scan flip-flops, one core period bounds the paths to the first and from the last flip-flop
# of each chain, so that no chain end is left untimed; before that the ports reach nothing.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]]} {
    # bound on the scan inputs, idle in this mode
    set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_in[*]}]
    # no hold check on the idle scan inputs
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # bound on the scan outputs, which nobody reads in this mode
    set_max_delay -ignore_clock_latency $core_period -to [get_ports {scan_out[*]}]
}

# clock crossings
# clk and hclk are asynchronous. Every path from clk to hclk ends at the first flip-flop of a synchroniser or
# at the capture of a word held stable while its request crosses (at least two hclk periods), so one core
# period bounds it and keeps each held word ahead of its request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk, where the capture comes at least two core periods after the request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# no hold check between asynchronous clocks, clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# no hold check between asynchronous clocks, hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
