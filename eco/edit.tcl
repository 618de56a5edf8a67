# Change in metal on a routed layout, first step (plan, section Change request CR-2 in metal)
#
# Starts from the routed database ECO_BASE_ODB and applies the change script ECO_CHANGE, which
# wires free spare cells into the netlist with the procedures below. No cell is added, removed,
# moved or resized. The wires of every net whose pins changed are taken off, and the step writes
# the edited layout as ECO_EDIT_DEF with the list of those nets in ECO_NETS. eco/nets.py and
# eco/layout.tcl then route them while every other net keeps its wires. A DEF holds no
# dont_touch, so the instances and nets that keep it are listed in ECO_DONT_TOUCH for the step
# that writes the changed database.

source $::env(FLOW_SCRIPTS)/netlist.tcl

read_db $::env(ECO_BASE_ODB)
set ::eco_block [ord::get_db_block]
set ::eco_touched [dict create]
set ::eco_taken {}
set ::eco_dbu [$::eco_block getDbUnitsPerMicron]

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] $net
}

# registers whose name matches a pattern, exactly count of them
proc eco_registers {pattern count} {
  set found {}
  foreach inst [$::eco_block getInsts] {
    if {[is_flop $inst] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "eco: [llength $found] registers match $pattern, $count expected"
  }
  return [lsort -dictionary -command eco_compare_names $found]
}

proc eco_compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::eco_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::eco_dbu}]
}

# the mean centre of a list of instances
proc eco_mean_centre {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [eco_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# A spare is free while every input is on a tie net of its own island and its output is open
# (plan, section Spare cells, Holding the spares).
proc eco_is_free_spare {inst prefix} {
  if {![string match ${prefix}* [$inst getName]]} {
    return 0
  }
  regexp "^(${prefix}i\[0-9\]+_\[0-9\]+)_" [$inst getName] -> island
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match ${island}_tie* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Takes the free spare of a library cell nearest (Manhattan, cell centres) to a point, in the
# island named (such as i08_00) or in any, clears its dont_touch and renames it from the spare
# prefix to the change prefix.
proc eco_take_spare {master x y {island ""}} {
  set prefix $::env(SPARE_PREFIX)
  set best ""
  set best_distance 0
  foreach inst [$::eco_block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![eco_is_free_spare $inst $prefix]} {
      continue
    }
    if {$island ne "" && ![string match ${prefix}${island}_* [$inst getName]]} {
      continue
    }
    lassign [eco_centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master[expr {$island eq "" ? "" : " in island $island"}]"
  }
  set old [$best getName]
  set new $::env(ECO_PREFIX)[string range $old [string length $prefix] end]
  $best setDoNotTouch 0
  if {![$best rename $new]} {
    error "eco: cannot rename $old to $new"
  }
  lappend ::eco_taken $best
  utl::info FLW 960 [format "eco: %s taken as %s, %.1f um from (%.1f, %.1f)" $old $new $best_distance $x $y]
  return $best
}

# the islands that hold a free spare, from the nearest to a point, by the mean centre of their cells
proc eco_islands_near {x y} {
  set prefix $::env(SPARE_PREFIX)
  set sums [dict create]
  foreach inst [$::eco_block getInsts] {
    if {![regexp "^${prefix}(i\[0-9\]+_\[0-9\]+)_" [$inst getName] -> island]} {
      continue
    }
    lassign [eco_centre $inst] ix iy
    dict update sums $island sum {
      if {![info exists sum]} {
        set sum {0 0.0 0.0}
      }
      lassign $sum count sx sy
      set sum [list [incr count] [expr {$sx + $ix}] [expr {$sy + $iy}]]
    }
  }
  set order {}
  dict for {island sum} $sums {
    lassign $sum count sx sy
    lappend order [list $island [expr {abs($sx / $count - $x) + abs($sy / $count - $y)}]]
  }
  lmap item [lsort -real -index 1 $order] {lindex $item 0}
}

# takes an input pin off its net, also a dont_touch tie net, which keeps its other loads
proc eco_release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  eco_touch $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc eco_connect {inst pin net} {
  set iterm [eco_pin $inst $pin]
  eco_release $iterm
  $iterm connect $net
  eco_touch $net
}

proc eco_new_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  set net [odb::dbNet_create $::eco_block $name]
  $net setSigType SIGNAL
  eco_touch $net
  return $net
}

# A gate from the nearest free spare of a cell to the instances it connects to, in the island
# named or in any: pins maps each input pin to its net, the output gets a new net of the given
# name, and the inputs not named stay on their tie net.
proc eco_gate {master output pins near {island ""}} {
  lassign [eco_mean_centre $near] x y
  set gate [eco_take_spare $master $x $y $island]
  dict for {pin net} $pins {
    eco_connect $gate $pin $net
  }
  set net [eco_new_net $output]
  eco_connect $gate [[[output_of $gate] getMTerm] getName] $net
  return $gate
}

# instances that drive or load a net, the gate's own pins aside
proc eco_net_insts {net} {
  lmap iterm [$net getITerms] {$iterm getInst}
}

proc eco_output_net {inst} {
  set output [output_of $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    error "eco: [$inst getName] drives no net"
  }
  $output getNet
}

# combinational fan-in cone of a set of input pins, up to registers, memories and ports
proc eco_fanin_cone {iterms} {
  set cone [dict create]
  set work $iterms
  while {[llength $work] > 0} {
    set work [lassign $work iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $cone [$inst getName]] || [is_flop $inst] || [$inst isBlock]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend work $input
      }
    }
  }
  return $cone
}

source $::env(ECO_CHANGE)

# the changed nets lose their wires
set changed [lsort [dict keys $::eco_touched]]
set channel [open $::env(ECO_NETS) w]
foreach name $changed {
  set net [dict get $::eco_touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel $name
}
close $channel
utl::info FLW 961 "eco: [llength $::eco_taken] spare cells taken, [llength $changed] nets changed"

set channel [open $::env(ECO_DONT_TOUCH) w]
foreach inst [$::eco_block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "inst [$inst getName]"
  }
}
foreach net [$::eco_block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net [$net getName]"
  }
}
close $channel

write_def $::env(ECO_EDIT_DEF)
