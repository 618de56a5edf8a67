proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# flip-flops whose D input lies within depth gates after a net
proc flops_downstream {net depth {through_any 1}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![is_clock_gate $inst] && ($through_any || [is_repeater $inst])} {
      set output [output_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[flops_downstream [$output getNet] [expr {$depth - 1}] $through_any]
      }
    }
  }
  return [lsort -unique $found]
}

# flip-flops within depth gates before a net
proc flops_upstream {net depth {through_any 1}} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return [list $inst]
  }
  if {$depth == 0 || [is_clock_gate $inst] || (!$through_any && ![is_repeater $inst])} {
    return {}
  }
  set found {}
  foreach input [input_nets $inst] {
    lappend found {*}[flops_upstream $input [expr {$depth - 1}] $through_any]
  }
  return [lsort -unique $found]
}

# clock pins that a clock net reaches through the tree's buffers and inverters
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set output [output_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_sinks [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# nets of the pass-through bus from each stage 1 flip-flop through its repeaters to stage 2
proc pass_through_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_passthru.stage*} [$inst getName]] || ![is_flop $inst]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    while {$net ne "NULL"} {
      lappend nets [$net getName]
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          set next [[output_of [$iterm getInst]] getNet]
        }
      }
      set net $next
    }
  }
  return $nets
}

# a placed clock buffer with a net of its own at its output
proc clock_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# One more pad buffer in front of a clock pin, and the removal of a pad buffer. The trunk's
# cells are dont_touch through the repairs, so each edit lifts that for a moment.
proc add_pad {load cell} {
  set inst [$load getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $cell -load_pins [list [pin_name $load]] \
    -buffer_name clk_pad -net_name clk_pad_net
  $inst setDoNotTouch $kept
  set pad [[driver_of [$load getNet]] getInst]
  $pad setDoNotTouch $kept
  return $pad
}

proc remove_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $pad} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $inst setDoNotTouch $kept
    }
  }
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
}
