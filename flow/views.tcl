set platform $::env(FLOW_HOME)/platforms/asap7
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]

# one corner's libraries
source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $final/gonbad_adr.odb
read_spef $final/gonbad_adr.spef
set ::clock_tree_built 1

proc read_lines {file} {
  set input [open $file]
  set text [read $input]
  close $input
  return [split $text \n]
}

proc write_lines {file lines} {
  set output [open $file w]
  puts -nonewline $output [join $lines \n]
  close $output
}

# The writer's first line names the writing tool; each view states its generator instead.
proc mark_generated {file comment} {
  set lines [read_lines $file]
  if {[string match *generated-by:* [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  write_lines $file [linsert $lines 0 $comment]
}

# mean clock arrival at the registers of each clock, in ps
proc mean_arrivals {} {
  set arrivals [dict create]
  foreach clock [all_clocks] {
    set arrival [mean_clock_arrival [get_name $clock]]
    if {$arrival <= 0} {
      error "no clock tree found for [get_name $clock]"
    }
    dict set arrivals [get_name $clock] [format %.4f $arrival]
  }
  return $arrivals
}

proc number {value} {
  set text [format %.4f $value]
  set text [string trimright [string trimright $text 0] .]
  if {$text in {"" "-0"}} {
    return 0
  }
  return $text
}

# The writer counts the port's own net in the block into each output's load index and gives the
# port that net as its capacitance, so a timer that leaves the driver's pin out of the load reads
# too short a delay. Each output table gets its load index less that net, and the port none.
proc chip_side_loads {file} {
  set templates [dict create]
  set template ""
  foreach line [read_lines $file] {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      dict set templates $template [dict create]
    } elseif {$template ne "" && [regexp {^\s*(variable|index)_(\d)\s*[:(]\s*"?([^";)]*)"?} $line -> kind axis value]} {
      dict set templates $template $kind$axis [string trim $value]
    } elseif {[string trim $line] eq "\}"} {
      set template ""
    }
  }

  set lines {}
  set pin ""
  set depth 0
  foreach line [read_lines $file] {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
      set output 0
      set own ""
    }
    set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin eq ""} {
      lappend lines $line
      continue
    }
    if {$depth <= $pin_depth} {
      set pin ""
      lappend lines $line
      continue
    }
    if {[regexp {^\s*direction\s*:\s*output\s*;} $line]} {
      set output 1
    }
    if {!$output} {
      lappend lines $line
      continue
    }
    if {[regexp {^(\s*)capacitance\s*:\s*([\d.]+)\s*;} $line -> indent own]} {
      lappend lines "${indent}capacitance : 0.0000;"
    } elseif {[regexp {^(\s*)(rise|fall)_capacitance\s*:} $line -> indent edge]} {
      lappend lines "${indent}${edge}_capacitance : 0.000000;"
    } elseif {[regexp {^(\s*)(rise|fall)_capacitance_range\s*\(} $line -> indent edge]} {
      lappend lines "${indent}${edge}_capacitance_range (0.000000, 0.000000);"
    } elseif {[regexp {^(\s*)max_capacitance\s*:\s*([\d.]+)\s*;} $line -> indent limit]} {
      if {$own eq ""} {
        error "output $pin: a load limit ahead of its capacitance"
      }
      lappend lines [format "%smax_capacitance : %.5f;" $indent [expr {$limit - $own}]]
    } elseif {[regexp {^(\s*)\w+\((\w+)\)\s*\{} $line -> indent template] && [dict exists $templates $template]} {
      lappend lines $line
      set axes [dict get $templates $template]
      foreach axis {1 2 3} {
        if {![dict exists $axes index$axis]} {
          continue
        }
        set values [split [dict get $axes index$axis] ,]
        if {[dict get $axes variable$axis] eq "total_output_net_capacitance"} {
          if {$own eq "" || abs([lindex $values 0] - $own) > 0.0005} {
            error "output $pin: table $template starts at [lindex $values 0] fF, not at the port's own net ($own fF)"
          }
          set values [lmap value $values {number [expr {$value - $own}]}]
        }
        lappend lines "$indent  index_$axis\(\"[join $values ,]\"\);"
      }
    } else {
      lappend lines $line
    }
  }
  write_lines $file $lines
}

# The constraints take each port delay from a register whose clock arrival lies nearest the mean,
# so the delay follows the tree. The view gives numbers counted from the clock port instead, with
# the mean arrival at this corner in both the maximum and the minimum delays.
proc port_delays {input_file output_file arrivals} {
  set pattern {^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) (-add_delay )?-reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports .*)$}
  set lines {}
  foreach line [read_lines $input_file] {
    if {![string match *-reference_pin* $line]} {
      lappend lines $line
      continue
    }
    if {![regexp $pattern $line -> direction delay clock side add ports]} {
      error "port delay not understood: $line"
    }
    set latency [dict get $arrivals $clock]
    if {$direction eq "input"} {
      set delay [expr {$delay + $latency}]
    } else {
      set delay [expr {$delay - $latency}]
    }
    lappend lines [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s %s%s" $direction $delay $clock $side $add $ports]
  }
  write_lines $output_file $lines
}

switch $::env(VIEW_KIND) {
  constraints {
    set mode $::env(VIEW_MODE)
    source $::env(CONSTRAINTS_DIR)/$mode.sdc
    set_propagated_clock [all_clocks]
    set arrivals [mean_arrivals]
    set view $views/gonbad_adr_${mode}_$corner.sdc
    write_sdc -no_timestamp $views/gonbad_adr_${mode}_${corner}_tree.sdc
    port_delays $views/gonbad_adr_${mode}_${corner}_tree.sdc $view $arrivals
    file delete $views/gonbad_adr_${mode}_${corner}_tree.sdc
    mark_generated $view [join [list \
      "# generated by make views (flow/views.tcl) from the routed layout and constraints/$mode.sdc at the $corner corner ($tag)" \
      "# port delays count from the clock port and hold the mean clock arrival at the registers, in ps:" \
      "# $tag $arrivals"] \n]
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $views/gonbad_adr.lef
    mark_generated $views/gonbad_adr.lef "# generated by make views (flow/views.tcl) from the routed layout"
  }
  liberty {
    # The driving cells of the constraints would be counted into every arc of the model, so
    # the timing view is written from a copy without them.
    set lines {}
    foreach line [read_lines $::env(CONSTRAINTS_DIR)/func.sdc] {
      if {![string match {set_driving_cell*} [string trim $line]]} {
        lappend lines $line
      }
    }
    write_lines $views/func_model_$corner.sdc $lines
    source $views/func_model_$corner.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name gonbad_adr_$corner -cell_name gonbad_adr \
      $views/gonbad_adr_$corner.lib
    chip_side_loads $views/gonbad_adr_$corner.lib
    mark_generated $views/gonbad_adr_$corner.lib \
      "/* generated by make views (flow/views.tcl) from the routed layout at the $corner corner ($tag) */"
  }
  default {
    error "unknown view kind $::env(VIEW_KIND)"
  }
}
