source [file dirname [info script]]/load_layout.tcl

proc worst {side arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [lindex $ends 0]
}

proc clock_name {end property} {
  set clock [get_property $end $property]
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# slack, the clock at the port, both ends, the capture clock's arrival and the common path credit
proc path_fields {end port_clock} {
  format "%.3f %s %s %s %.3f %.3f" [sta::time_sta_ui [$end slack]] [clock_name $end $port_clock] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [sta::time_sta_ui [$end target_clk_delay]] [sta::time_sta_ui [$end check_crpr]]
}

set out [open $::env(LAYOUT_OUT) w]

# the register that the constraints take each clock's port budgets from, and the mean arrival
if {$::env(VIEW_SOURCE) eq "own"} {
  if {![llength [info commands at_mean_arrival]]} {
    puts $out "error the constraints define no at_mean_arrival"
  }
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      puts $out "error no reference register for [get_name $clock]"
      continue
    }
    set pin [lindex $words $at+1]
    puts $out [format "reference %s %s %.3f %.3f %.3f" [get_name $clock] [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [mean_clock_arrival [get_name $clock]]]
  }
}

# worst setup and hold path of each port group
# Each group comes as 'name|from or to|port patterns', one a line. A group without ports
# times the paths from register clock pins to register data pins.
set port_clocks {}
foreach entry [split [string trim $::env(VIEW_GROUPS)] \n] {
  lassign [split $entry |] name direction patterns
  if {$direction eq "internal"} {
    set arguments [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    dict set port_clocks $name startpoint_clock
  } else {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      puts $out "error no port matches $patterns"
      continue
    }
    puts $out "ports $name [llength $ports]"
    set arguments [list -$direction $ports]
    dict set port_clocks $name [expr {$direction eq "from" ? "startpoint_clock" : "endpoint_clock"}]
  }
  foreach side {max min} {
    set end [worst $side $arguments]
    if {$end eq "none"} {
      puts $out "none $name $side"
    } else {
      puts $out "slack $name $side [path_fields $end [dict get $port_clocks $name]]"
    }
  }
}

# the same path as another session's worst, given as 'group|side|startpoint|endpoint'
# A register startpoint is named by its output pin, and the path is asked from its instance.
if {[info exists ::env(VIEW_PATHS)]} {
  foreach entry [split [string trim $::env(VIEW_PATHS)] \n] {
    lassign [split $entry |] name side start finish
    set from [get_ports -quiet $start]
    if {![llength $from]} {
      set from [get_cells -quiet -of_objects [get_pins -quiet $start]]
    }
    set to [get_ports -quiet $finish]
    if {![llength $to]} {
      set to [get_pins -quiet $finish]
    }
    if {![llength $from] || ![llength $to]} {
      puts $out "error no object named $start or $finish"
      continue
    }
    set end [worst $side [list -from $from -to $to]]
    if {$end eq "none"} {
      puts $out "none_same $name $side"
    } else {
      puts $out "same $name $side [path_fields $end [dict get $port_clocks $name]]"
    }
  }
}
puts $out "done"
close $out
