proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set memory_names [lmap pin $memory_pins {get_full_name $pin}]
set register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $memory_names} {
    lappend register_pins $pin
  }
}

sta::redirect_file_begin $::env(REPORTS_DIR)/$::clock_report_name

# clk arrival at the registers and the memories, by corner
foreach scene {slow fast} {
  set times [lsort -real [lmap pin $register_pins {clock_arrival $pin $scene}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clk %-4s registers %5d: min %6.1f mean %6.1f max %6.1f ps, spread %5.1f ps" $scene \
    [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  foreach pin $memory_pins {
    set time [clock_arrival $pin $scene]
    puts [format "  %-30s %6.1f ps, %5.1f ps ahead of the mean" [get_full_name $pin] $time [expr {$mean - $time}]]
  }
}
set slews [lsort -real [lmap pin [concat $register_pins $memory_pins] {get_property $pin slew_max_rise}]]
puts [format "largest clock pin slew, slow corner: %.1f ps" [lindex $slews end]]

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
foreach scene {slow fast} {
  puts "corner $scene"
  report_checks -scenes $scene -path_delay max -group_path_count 10 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 10 -format end
}

# into and out of the memories
set memory_cells [get_cells -filter "ref_name =~ fakeram*" *]
puts "hold into the memories, fast corner"
report_checks -scenes fast -path_delay min -to [get_pins -of_objects $memory_cells -filter direction==input] \
  -group_path_count 5 -format end
puts "setup from the memories, slow corner"
report_checks -scenes slow -path_delay max -from $memory_cells -group_path_count 5 -format end

report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
