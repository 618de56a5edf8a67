source [file dirname [info script]]/load_layout.tcl

# clock gates under a held scan enable
# With the scan enable held at 1 the timer drops the gates' rising clock arc, which has no
# condition in their timing view, and every register behind a gate would look unclocked. A gate
# passes the clock in shift and the tree is the same in both modes, so the case on the scan
# enable is lifted for these figures.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
}

set block [ord::get_db_block]
set out [open $::env(LAYOUT_OUT) w]

# bank groups, found from the placed frame banks
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set bank_side [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {![regexp {^u_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "frame bank [$inst getName] has no bank number"
  }
  if {[$box xMax] < $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
    dict set bank_side $bank west_banks
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
    dict set bank_side $bank east_banks
  }
}

proc x_of {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# rising-edge arrival at every register clock pin, by group
set arrivals [dict create]
set unclocked [dict create]
set first_unclocked [dict create]

proc record {group pin} {
  global arrivals unclocked first_unclocked
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    dict lappend arrivals $group $arrival
  } else {
    if {![dict exists $unclocked $group]} {
      dict set first_unclocked $group [get_full_name $pin]
    }
    dict incr unclocked $group
  }
}

# Spare flip-flops have their clock tied low and are counted apart.
set spares 0
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {$::env(LAYOUT_SPARE_PREFIX) ne "" && [string match $::env(LAYOUT_SPARE_PREFIX)* [get_full_name $inst]]} {
    incr spares
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts $out "error [get_full_name $pin] is reached by [llength $clocks] clocks"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set name [get_full_name $inst]
  set x [x_of $inst]
  if {$clock eq "hclk"} {
    set group hclk
  } elseif {[regexp {^u_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    set group [dict get $bank_side $bank]
  } elseif {$x > $west_edge && $x < $east_edge} {
    set group centre_column
  } else {
    set group outer_clk
  }
  record $group $pin
}

# memory clock pins
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
  record sram_clock_pins [get_pins -of_objects $inst -filter "name == clk"]
}

dict for {group count} $unclocked {
  puts $out "error group $group: $count clock pins get no rising clock edge, first [dict get $first_unclocked $group]"
}

foreach group {west_banks east_banks centre_column outer_clk hclk sram_clock_pins} {
  if {![dict exists $arrivals $group]} {
    puts $out "error group $group has no clock pin"
    continue
  }
  set values [dict get $arrivals $group]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts $out [format "group %s %d %.2f %.2f %.2f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# slew at every pin of a clock tree, for the clocks that carry a clock-path limit
if {$::env(LAYOUT_SLEW_CLOCKS) ne ""} {
  set registers [dict create]
  foreach inst [all_registers] {
    dict set registers [get_full_name $inst] 1
  }
  foreach clock_name $::env(LAYOUT_SLEW_CLOCKS) {
    set clock [get_clocks $clock_name]
    set tree {}
    set queue {}
    foreach source [get_property $clock sources] {
      lappend queue $source
    }
    set seen [dict create]
    while {[llength $queue]} {
      set driver [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[$driver is_top_level_port]} {
        set port_net [[$block findBTerm [get_full_name $driver]] getNet]
        set net [get_nets -quiet [$port_net getName]]
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set label [get_full_name $load]
        if {[dict exists $seen $label]} {
          continue
        }
        dict set seen $label 1
        set inst [$load instance]
        lappend tree $load
        if {[dict exists $registers [get_full_name $inst]] || [get_property $inst is_macro]} {
          continue
        }
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend tree $output
          lappend queue $output
        }
      }
    }
    foreach pin $tree {
      puts $out [format "slew %s %s %.2f" $clock_name [get_full_name $pin] [get_property $pin slew_max]]
    }
    puts $out "tree_pins $clock_name [llength $tree]"
  }
}

puts $out "spares $spares"
puts $out "done"
close $out
