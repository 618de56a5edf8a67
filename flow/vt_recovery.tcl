# threshold voltage recovery on the extracted wires
# An SLVT cell whose worst setup slack, over both corners and modes, is at least a round's
# threshold goes to the LVT cell of the same footprint, which needs no new placement or
# routing. The rounds go from the most slack down to VT_RECOVERY_SLACK (ps). The margin is
# VT_RECOVERY_MARGIN, or 1 ps under the worst setup slack before the recovery if that is less
# (at the worst slack itself, rounding took every round back). While the
# worst setup slack lies below it, the cells of the round whose own slack does are taken back,
# for up to four passes, and then the whole round if that was not enough. Clock tree cells,
# clock gates and cells that the flow fixes stay as they are, and so does a cell whose outputs
# or the pins that they drive see a slew over VT_RECOVERY_SLEW (ps): an LVT driver of the scan
# enable tree put two scan-enable pins at the slew limit. A cell whose drivers have less than
# VT_RECOVERY_DRIVER_SLACK (ps) above the margin stays too: with the slew margin of the repairs
# the first round took 3.2 ps off paths that did not pass the swapped cells, through their
# drivers, and every round went back. A slower data cell only adds to hold slack.
set db [ord::get_db]
set block [ord::get_db_block]
set margin [expr {min($::env(VT_RECOVERY_MARGIN), [sta::worst_slack -max] - 1.0)}]

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [pin_name $iterm]] slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# the least setup slack at the outputs of the cells that drive this one
# A cell of the other threshold voltage loads its drivers a little differently, which moves
# every path through them, also those that do not pass the cell.
proc worst_driver_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set slack [get_property [get_pins [pin_name $pin]] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# the largest slew at the cell's outputs and at the pins that they drive
proc worst_driven_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach pin [concat [list $iterm] [$net getITerms]] {
      if {$pin ne $iterm && ![$pin isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins [pin_name $pin]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

utl::info FLW 963 [format "threshold voltage recovery: %d SLVT cells, worst setup slack %.1f ps" \
  [slvt_count] [sta::worst_slack -max]]
foreach threshold [list 150 100 $::env(VT_RECOVERY_SLACK)] {
  set swapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_SL $name] || [string match FILLER* $name] || [string match TAP* $name]
        || [$inst isDoNotTouch] || [is_clock_gate $inst] || [on_clock_net $inst]} {
      continue
    }
    set lvt [$db findMaster [regsub {_SL$} $name _L]]
    if {$lvt eq "NULL"} {
      continue
    }
    set slack [worst_output_slack $inst]
    if {$slack eq "" || $slack < $threshold || [worst_driven_slew $inst] > $::env(VT_RECOVERY_SLEW)} {
      continue
    }
    set driver_slack [worst_driver_slack $inst]
    if {$driver_slack ne "" && $driver_slack < $margin + $::env(VT_RECOVERY_DRIVER_SLACK)} {
      continue
    }
    lappend swapped [list $inst $master]
  }
  foreach pair $swapped {
    [lindex $pair 0] swapMaster [$db findMaster [regsub {_SL$} [[lindex $pair 1] getName] _L]]
  }
  # cells whose own paths fell below the margin go back, for up to four passes
  for {set pass 0} {$pass < 4 && [sta::worst_slack -max] < $margin} {incr pass} {
    set kept {}
    foreach pair $swapped {
      set slack [worst_output_slack [lindex $pair 0]]
      if {$slack ne "" && $slack < $margin} {
        [lindex $pair 0] swapMaster [lindex $pair 1]
      } else {
        lappend kept $pair
      }
    }
    set swapped $kept
  }
  set worst [sta::worst_slack -max]
  if {$worst < $margin} {
    foreach pair $swapped {
      [lindex $pair 0] swapMaster [lindex $pair 1]
    }
    utl::info FLW 964 [format "threshold voltage recovery from %s ps: %d cells taken back, worst setup slack %.1f ps" \
      $threshold [llength $swapped] $worst]
  } else {
    utl::info FLW 964 [format "threshold voltage recovery from %s ps: %d cells to LVT, worst setup slack %.1f ps" \
      $threshold [llength $swapped] $worst]
  }
}
utl::info FLW 963 [format "threshold voltage recovery: %d SLVT cells left, worst setup slack %.1f ps" \
  [slvt_count] [sta::worst_slack -max]]
