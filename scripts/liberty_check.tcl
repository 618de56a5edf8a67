source [file dirname [info script]]/load_layout.tcl

# latest and earliest arrival at each output, from the clock port's edge
set out [open $::env(LAYOUT_OUT) w]
foreach name $::env(CHECK_PORTS) {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    puts $out "error no port $name"
    continue
  }
  foreach side {max min} {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      puts $out "error no $side path to $name"
      continue
    }
    set end [lindex $ends 0]
    set clock [get_name [get_property $end startpoint_clock]]
    puts $out [format "arrival %s %s %s %.3f" $name $side $clock [sta::time_sta_ui [$end data_arrival_time]]]
  }
}
puts $out "done"
close $out
