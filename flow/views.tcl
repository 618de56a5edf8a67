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

# the variables and indices of each table template of a Liberty file
proc table_templates {file} {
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
  return $templates
}

# The writer counts the port's own net in the block into each output's load index and gives the
# port that net as its capacitance, so a timer that leaves the driver's pin out of the load reads
# too short a delay. Each output table gets its load index less that net, and the port none.
proc chip_side_loads {file} {
  set templates [table_templates $file]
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

# The writer's clock-to-output arcs differ from flat timing of the same session by an amount that
# is the same at every clock slew and load of one table and differs from path to path, most on the
# late arcs; and each table keeps only some of the loads, between which a delay that bends with the
# load is interpolated short. Each cell_rise and cell_fall table of an output's clock-to-output arcs
# is therefore written anew: at every load that any table of that output holds, the flat arrival
# of that edge and side with no clock slew, and at each further clock slew of the table the
# writer's own change from no clock slew, which only the clock's path makes. The writer leaves the
# constraints' loads and derates out of its arcs, so flat timing is taken without them too. The
# transition tables stay as written.

# the loads of an output's tables, for each output that has clock-to-output arcs
proc output_load_axes {file templates} {
  set loads [dict create]
  set clocked [dict create]
  set pin ""
  set template ""
  set depth 0
  foreach line [read_lines $file] {
    set before $depth
    set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $before
      continue
    }
    if {$pin eq ""} {
      continue
    }
    if {$depth <= $pin_depth} {
      set pin ""
    } elseif {[regexp {^\s*\w+\((\w+)\)\s*\{} $line -> name] && [dict exists $templates $name]} {
      set template $name
    } elseif {$template ne "" && [regexp {^\s*index_(\d)\("([^"]*)"\)} $line -> axis values]} {
      if {[dict get $templates $template variable$axis] eq "total_output_net_capacitance"} {
        foreach value [split $values ,] {
          dict set loads $pin $value 1
        }
      }
    } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
      dict set clocked $pin 1
    }
  }
  set axes [dict create]
  foreach pin [dict keys $clocked] {
    set axis [lsort -real -unique [dict keys [dict get $loads $pin]]]
    if {[lindex $axis 0] ne "0"} {
      error "output $pin: tables that start at [lindex $axis 0] fF, not at no load"
    }
    dict set axes $pin $axis
  }
  return $axes
}

# the latest and earliest arrival of each edge at each output, at each load of its axis
proc flat_output_arrivals {axes} {
  unset_timing_derate
  set ports [dict create]
  foreach port [all_outputs] {
    dict set ports [get_full_name $port] $port
  }
  set count 0
  dict for {pin axis} $axes {
    set count [expr {max($count, [llength $axis])}]
  }
  set arrivals [dict create]
  for {set point 0} {$point < $count} {incr point} {
    dict for {pin axis} $axes {
      if {$point < [llength $axis]} {
        set_load [lindex $axis $point] [dict get $ports $pin]
      }
    }
    dict for {pin axis} $axes {
      if {$point >= [llength $axis]} {
        continue
      }
      foreach side {max min} {
        foreach edge {rise fall} {
          set arrival [get_property [dict get $ports $pin] arrival_${side}_$edge]
          if {![string is double -strict $arrival]} {
            error "output $pin: no flat $side $edge arrival"
          }
          dict lappend arrivals [list $pin $side $edge] $arrival
        }
      }
    }
  }
  return $arrivals
}

# The rows of a table's values, each a list of numbers.
proc table_rows {lines} {
  set rows {}
  set inside 0
  foreach line $lines {
    if {[regexp {^\s*values\s*\(} $line]} {
      set inside 1
    }
    if {$inside} {
      foreach text [regexp -all -inline {"[^"]*"} $line] {
        lappend rows [split [string trim $text \"] ,]
      }
    }
    if {[string match {*);*} $line]} {
      set inside 0
    }
  }
  if {![llength $rows]} {
    error "a table without values"
  }
  return $rows
}

# One cell table of an output's clock-to-output arc, written from flat timing, with a template of
# its shape; the writer's offset from flat timing at no slew and no load, and the largest
# difference from flat timing that the writer's own loads keep once that offset is taken away.
proc flat_table {pin side edge table templates axis arrivals shapes_name} {
  upvar $shapes_name shapes
  regexp {^(\s*)cell_(?:rise|fall)\((\w+)\)\s*\{} [lindex $table 0] -> indent template
  if {[dict get $templates $template variable1] ne "input_net_transition"
      || [dict get $templates $template variable2] ne "total_output_net_capacitance"} {
    error "output $pin: the $side $edge table $template is not by clock slew and load"
  }
  regexp {index_1\("([^"]*)"\)} [join $table \n] -> slews
  regexp {index_2\("([^"]*)"\)} [join $table \n] -> loads
  set slews [split $slews ,]
  set loads [split $loads ,]
  set rows [table_rows $table]
  if {[lindex $slews 0] ne "0" || [lindex $loads 0] ne "0"} {
    error "output $pin: a $side $edge table that starts elsewhere than at no clock slew and no load"
  }
  if {[llength $rows] != [llength $slews] || [llength [lindex $rows 0]] != [llength $loads]} {
    error "output $pin: the $side $edge table's values do not fit its indices"
  }
  set flat [dict get $arrivals [list $pin $side $edge]]
  set first [lindex $rows 0 0]
  set offset [expr {$first - [lindex $flat 0]}]
  if {abs($offset) > 5} {
    error "output $pin: the $side $edge arc lies [number $offset] ps from flat timing, not the arc that was meant"
  }
  set bend 0
  foreach load $loads value [lindex $rows 0] {
    set point [lsearch -exact $axis $load]
    set bend [expr {max($bend, abs($value - $offset - [lindex $flat $point]))}]
  }

  set shape [llength $slews]x[llength $axis]
  if {![dict exists $shapes $shape]} {
    dict set shapes $shape [list $slews $axis]
  }
  set values {}
  foreach row $rows {
    set change [expr {[lindex $row 0] - $first}]
    lappend values "\"[join [lmap arrival $flat {number [expr {$arrival + $change}]}] ,]\""
  }
  set lines [list "${indent}cell_$edge\(flat_clock_output_$shape\) \{" \
    "${indent}  index_1(\"[join $slews ,]\");" "${indent}  index_2(\"[join $axis ,]\");" \
    " values([join $values ",\\\n "]);" "${indent}\}"]
  return [list [split [join $lines \n] \n] $offset $bend]
}

proc flat_output_tables {file} {
  set templates [table_templates $file]
  set axes [output_load_axes $file $templates]
  set arrivals [flat_output_arrivals $axes]
  set shapes [dict create]
  set figures [dict create max {} min {}]
  set lines {}
  set templates_end -1
  set in_template 0
  set pin ""
  set depth 0
  set group {}
  foreach line [read_lines $file] {
    set before $depth
    set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[regexp {^\s*lu_table_template\(} $line]} {
      set in_template 1
    } elseif {$in_template && [string trim $line] eq "\}"} {
      set in_template 0
      set templates_end [expr {[llength $lines] + 1}]
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin [expr {[dict exists $axes $name] ? $name : ""}]
      set pin_depth $before
    } elseif {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
    if {$pin ne "" && ![llength $group] && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group_depth $before
    }
    if {![info exists group_depth]} {
      lappend lines $line
      continue
    }
    lappend group $line
    if {$depth > $group_depth} {
      continue
    }
    set text [join $group \n]
    if {[regexp {timing_type\s*:\s*rising_edge\s*;} $text]} {
      set side [expr {[regexp {sdf_cond\s*:} $text] ? "min" : "max"}]
      set kept {}
      set table {}
      foreach member $group {
        if {[regexp {^\s*cell_(rise|fall)\(\w+\)\s*\{} $member -> edge]} {
          set table [list $member]
        } elseif {![llength $table]} {
          lappend kept $member
        } else {
          lappend table $member
          if {[string match *\}* $member]} {
            lassign [flat_table $pin $side $edge $table $templates [dict get $axes $pin] $arrivals shapes] \
              written offset bend
            lappend kept {*}$written
            dict lappend figures $side [list $offset $bend]
            set table {}
          }
        }
      }
      set group $kept
    }
    lappend lines {*}$group
    set group {}
    unset group_depth
  }
  if {$templates_end < 0} {
    error "no table templates in $file"
  }
  set added {}
  dict for {shape axes_of_shape} $shapes {
    lassign $axes_of_shape slews loads
    lappend added "  lu_table_template(flat_clock_output_$shape) \{" \
      "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[join $slews ,]\");" "    index_2(\"[join $loads ,]\");" "  \}"
  }
  write_lines $file [linsert $lines $templates_end {*}$added]
  foreach side {max min} {
    set pairs [dict get $figures $side]
    if {![llength $pairs]} {
      error "no $side clock-to-output arcs in $file"
    }
    set offsets [lmap pair $pairs {lindex $pair 0}]
    set bends [lmap pair $pairs {lindex $pair 1}]
    puts [format "flat tables: %d %s tables; the writer's offset %.3f to %.3f ps; at its own loads then within %.3f ps" \
      [llength $pairs] $side [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
      [tcl::mathfunc::max {*}$bends]]
  }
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
    flat_output_tables $views/gonbad_adr_$corner.lib
    mark_generated $views/gonbad_adr_$corner.lib \
      "/* generated by make views (flow/views.tcl) from the routed layout at the $corner corner ($tag) */"
  }
  default {
    error "unknown view kind $::env(VIEW_KIND)"
  }
}
