source [file dirname [info script]]/load_layout.tcl

# worst setup and hold slack of the paths from each input group and to each output group
set groups {
  {frame stream inputs} from {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
  {frame stream ready} to {s_axis_tready}
  {result stream outputs} to {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
  {result stream ready} from {m_axis_tready}
  {pt_in} from {pt_in[*]}
  {pt_out} to {pt_out[*]}
  {AHB-Lite inputs} from {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
  {AHB-Lite outputs} to {ahb_hreadyout ahb_hrdata[*] ahb_hresp}
}

proc worst {side arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $side path $arguments"
  }
  format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set out [open $::env(LAYOUT_OUT) w]
puts $out "functional mode, corner $::env(LAYOUT_CORNER)"
puts $out [format "%-24s %12s %12s" "ports" "setup ps" "hold ps"]
foreach {name direction patterns} $groups {
  set arguments [list -$direction [get_ports $patterns]]
  puts $out [format "%-24s %12s %12s" $name [worst max $arguments] [worst min $arguments]]
}
puts $out [format "%-24s %12.1f %12.1f" "whole block" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
