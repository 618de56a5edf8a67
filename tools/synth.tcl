lassign $argv out_dir lanes
set sources [lrange $argv 2 end]
set root [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 6

# standard cells at SS, LVT and SLVT
# The sequential library goes first because it sets the time unit (ps).
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# RVT buffers, read only for the driving cell that the constraints name
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# SRAM macros, typical view only
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan script swaps every flop for SDFH after the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
# Scan flip-flops come only from that swap.
set_dont_use SDF*
# The layout platform bars the fractional sizes, and synthesis keeps to the cells that layout may use.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# RVT only drives the ports
set_dont_use {*_ASAP7_75t_R}

# registers as written
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# final netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# Port budgets count from the mean clock arrival at the registers, as sign-off measures them, so the
# estimate takes no clock tree ahead of the registers. With the default it takes the tree's depth
# off every output budget and adds it to every input delay.
set_layout_estimate -figures {latency 0}

# units stay grouped for the area table, and logic is optimised across them
set_keep_hierarchy -all -across

read_rtl -top gonbad_adr -parameter LANES=$lanes $sources
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/gonbad_adr.v
