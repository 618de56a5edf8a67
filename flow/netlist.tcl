proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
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
