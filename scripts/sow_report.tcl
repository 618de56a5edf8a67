source [file dirname [info script]]/load_layout.tcl

set out [open $::env(LAYOUT_OUT) w]

# registers of each end of the reported paths, by name
set groups [dict create bank_reads {} network {} lanes {} stage1 {} stage2 {}]
foreach inst [all_registers -cells] {
  set name [get_full_name $inst]
  if {[regexp {^u_bank\\?\[\d+\\?\]\.rd_data} $name]} {
    dict lappend groups bank_reads $inst
  } elseif {[string match u_network.* $name]} {
    dict lappend groups network $inst
  } elseif {[regexp {^u_lane\\?\[\d+\\?\]\.} $name]} {
    dict lappend groups lanes $inst
  } elseif {[string match u_passthru.stage* $name]} {
    dict lappend groups stage1 $inst
  } elseif {[string match u_passthru.pt_out* $name]} {
    dict lappend groups stage2 $inst
  }
}
dict for {group members} $groups {
  if {![llength $members]} {
    puts $out "error no register found for $group"
  }
}

proc is_end {inst} {
  expr {[$inst isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}
}

# Nets on some path between two sets of cells (registers or ports), found by walking the
# logic forwards from the starts and backwards from the ends; both walks stop at registers,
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

# slack of one set of paths, and the nets that they use
proc report_segment {label from to start_nets end_terms} {
  global out
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $out "error $label: no timed path"
    return
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  set endpoint [get_full_name [[$end path] pin]]
  set nets [path_nets $start_nets $end_terms]
  puts $out [format "segment %s %.1f %d %s" $label $slack [llength $nets] $endpoint]
  foreach net $nets {
    puts $out "net $label [$net getName]"
  }
}

set bank_reads [dict get $groups bank_reads]
set network [dict get $groups network]
set lanes [dict get $groups lanes]
set stage1 [dict get $groups stage1]
set stage2 [dict get $groups stage2]

report_segment bank_to_network $bank_reads $network [output_nets $bank_reads] [data_terms $network]
report_segment network_to_lanes $network $lanes [output_nets $network] [data_terms $lanes]
report_segment pt_in_to_stage1 [get_ports pt_in*] $stage1 [port_nets pt_in*] [data_terms $stage1]
report_segment stage1_to_stage2 $stage1 $stage2 [output_nets $stage1] [data_terms $stage2]
report_segment stage2_to_pt_out $stage2 [get_ports pt_out*] [output_nets $stage2] [port_terms pt_out*]

puts $out "done"
close $out
