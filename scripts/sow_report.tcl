source [file dirname [info script]]/load_layout.tcl

set out [open $::env(LAYOUT_OUT) w]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
  [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "layer [$layer getName] [$layer getDirection]"
  }
}

# registers at the ends of each stage, by name
set groups [dict create bank_reads {} windows {} lane_pixels {} lanes {} stage1 {} stage2 {}]
foreach inst [all_registers -cells] {
  set name [get_full_name $inst]
  if {[regexp {^u_bank\\?\[\d+\\?\]\.rd_data\\?\[} $name]} {
    dict lappend groups bank_reads $inst
  } elseif {[regexp {^u_network\.(current_first|current_rest|previous)\\?\[} $name]} {
    dict lappend groups windows $inst
  } elseif {[regexp {^u_network\.lane_pix\\?\[} $name]} {
    dict lappend groups lane_pixels $inst
  } elseif {[regexp {^u_lane\\?\[\d+\\?\]\.} $name]} {
    dict lappend groups lanes $inst
  } elseif {[regexp {^u_passthru\.stage\\?\[} $name]} {
    dict lappend groups stage1 $inst
  } elseif {[regexp {^u_passthru\.pt_out\\?\[} $name]} {
    dict lappend groups stage2 $inst
  }
}
dict set groups banks [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
set failed 0
dict for {group members} $groups {
  if {![llength $members]} {
    puts $out "error no cell found for $group"
    set failed 1
  }
}
if {$failed} {
  close $out
  exit 1
}

proc is_end {inst} {
  expr {[$inst isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}
}

# Nets on some path between two sets of cells (registers, memories or ports), found by walking
# the logic forwards from the starts and backwards from the ends; both walks stop at registers,
# clock gates and memories.
proc path_nets {start_nets end_terms} {
  set forward [dict create]
  set queue $start_nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $forward $net]} {
      continue
    }
    dict set forward $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_end $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  set backward [dict create]
  set queue {}
  foreach term $end_terms {
    if {[$term getNet] ne "NULL"} {
      lappend queue [$term getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $backward $net] || ![dict exists $forward $net]} {
      continue
    }
    dict set backward $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_end $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  dict keys $backward
}

proc output_nets {cells} {
  set nets {}
  foreach cell $cells {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc data_terms {cells} {
  set terms {}
  foreach cell $cells {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend terms $iterm
      }
    }
  }
  return $terms
}

proc port_nets {pattern} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

proc port_terms {pattern} {
  set terms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend terms $bterm
    }
  }
  return $terms
}

# the worst path of a class and its nets, then every net on some path of the class
proc report_class {label path_arguments start_nets end_terms} {
  global out
  set ends [find_timing_paths {*}$path_arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $out "error $label: no timed path"
    return
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $out [format "class %s %.2f %s %s" $label [sta::time_sta_ui [$end slack]] $start $finish]
  set worst [dict create]
  foreach point [get_property $end points] {
    set pin [$point pin]
    if {[sta::is_clock $pin]} {
      continue
    }
    if {[$pin is_top_level_port]} {
      set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    } else {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    }
    dict set worst $net 1
  }
  foreach net [dict keys $worst] {
    puts $out "path $label [$net getName]"
  }
  set nets [path_nets $start_nets $end_terms]
  if {![llength $nets]} {
    puts $out "error $label: no net between the ends"
  }
  foreach net $nets {
    puts $out "net $label [$net getName]"
  }
}

set banks [dict get $groups banks]
set bank_reads [dict get $groups bank_reads]
set windows [dict get $groups windows]
set lane_pixels [dict get $groups lane_pixels]
set lanes [dict get $groups lanes]
set stage1 [dict get $groups stage1]
set stage2 [dict get $groups stage2]

# bank to lane, one class for each register stage
# The memories' read ports have no register of their own, so their paths are chosen through
# the read-data pins.
set read_pins [get_pins -of_objects $banks -filter "direction == output"]
report_class bank_to_read [list -through $read_pins -to $bank_reads] [output_nets $banks] [data_terms $bank_reads]
report_class read_to_windows [list -from $bank_reads -to $windows] [output_nets $bank_reads] [data_terms $windows]
report_class windows_to_pixels [list -from $windows -to $lane_pixels] [output_nets $windows] [data_terms $lane_pixels]
report_class pixels_to_lanes [list -from $lane_pixels -to $lanes] [output_nets $lane_pixels] [data_terms $lanes]

# pass-through bus
report_class pt_in_to_stage1 [list -from [get_ports pt_in*] -to $stage1] [port_nets pt_in*] [data_terms $stage1]
report_class stage1_to_stage2 [list -from $stage1 -to $stage2] [output_nets $stage1] [data_terms $stage2]
report_class stage2_to_pt_out [list -from $stage2 -to [get_ports pt_out*]] [output_nets $stage2] [port_terms pt_out*]

puts $out "done"
close $out
