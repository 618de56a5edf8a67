# Change request CR-1 in metal (plan, section Change request CR-1 in metal), sourced by
# eco/edit.tcl with its procedures. Every object is found by query, and each query fails
# unless it finds what the plan expects.

# (a) CTRL.enable resets to 0
# The enable register's next state becomes (its release 1.2 next state) AND NOT (the fabric
# reset): an AO21 with its B input left on the tie net. The fabric reset register's QN is the
# reset's complement.
set enable_flop [eco_registers {u_ahb.ctrl_enable*} 1]
set reset_flop [eco_registers {u_fab_rst_sync.rst*} 1]
set enable_d [eco_pin $enable_flop D]
set reset_n [[eco_pin $reset_flop QN] getNet]
set enable_cone [eco_fanin_cone [list $enable_d]]
set reset_in_cone 0
foreach iterm [$reset_n getITerms] {
  if {[$iterm isInputSignal] && [dict exists $enable_cone [[$iterm getInst] getName]]} {
    set reset_in_cone 1
  }
}
if {!$reset_in_cone} {
  error "eco: the fabric reset [$reset_n getName] does not enter the cone of [$enable_flop getName]/D"
}
set enable_next [$enable_d getNet]
set enable_gate [eco_gate AO21x1_ASAP7_75t_L eco_cr1_enable_next \
  [dict create A1 $enable_next A2 $reset_n] [list $enable_flop $reset_flop]]
eco_connect $enable_flop D [eco_output_net $enable_gate]

# (b) FRAMES[31:16] saturates at 65,535
# The count's next state is built from its carries: bit 0 takes the framing-error flag and its
# complement, bit 1 the flag through a local copy, and bits 2 to 15 a carry chain that starts
# at a gate of count bits 0 and 1 and the flag. With not_full = NOT (count = 65,535), bit 1's
# flag and the chain's first carry are ANDed with not_full, and bit 0's complement input takes
# the complement of that flag. At 65,535 every carry is then 0 and the count holds; below it
# nothing changes. Bit 0's other flag input needs no change, since count bit 0 is 1 at 65,535
# and that input only matters where it is 0. The long net from the flag register keeps its pins.
# The database keeps the bit index escaped, as error_count\[3\]; the bits are sorted by it.
set count_flops {}
foreach flop [eco_registers {u_ctrl.error_count*} 16] {
  if {![regexp {error_count\\?\[([0-9]+)} [$flop getName] -> bit]} {
    error "eco: no bit index in [$flop getName]"
  }
  lappend count_flops [list $bit $flop]
}
set count_flops [lmap item [lsort -integer -index 0 $count_flops] {lindex $item 1}]
if {[lmap flop $count_flops {regexp -inline {[0-9]+} [$flop getName]}] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "eco: the count registers are not bits 0 to 15"
}
set flag_flop [eco_registers {u_ingest.frame_error*} 1]
set count_cone [eco_fanin_cone [lmap flop $count_flops {eco_pin $flop D}]]

# the complement of each count bit (QN) and the bit itself (an inverter of QN in the base)
set count_n {}
set count {}
foreach flop $count_flops {
  set qn [[eco_pin $flop QN] getNet]
  set bit ""
  foreach iterm [$qn getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
      set bit [eco_output_net $inst]
      break
    }
  }
  if {$bit eq ""} {
    error "eco: no inverter of [$qn getName] ([$flop getName])"
  }
  lappend count_n $qn
  lappend count $bit
}

# the flag's buffer tree: net name -> 1 where the net carries the flag's complement
set flag_tree [dict create]
set work [list [list [[eco_pin $flag_flop QN] getNet] 1]]
while {[llength $work] > 0} {
  set work [lassign $work item]
  lassign $item net inverted
  dict set flag_tree [$net getName] $inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      lappend work [list [eco_output_net $inst] [expr {$inverted ^ [regexp {^INV} [[$inst getMaster] getName]]}]]
    }
  }
}

# input pins of a gate of the count's cone that the flag tree drives, as {pin inverted}
proc eco_flag_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::flag_tree [[$iterm getNet] getName]]} {
      lappend pins [list $iterm [dict get $::flag_tree [[$iterm getNet] getName]]]
    }
  }
  return $pins
}

proc eco_input_nets {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}}
}

# bit 0: the gate of its D input takes the flag on one pin and its complement on another
set bit0_gate [[driver_of [[eco_pin [lindex $count_flops 0] D] getNet]] getInst]
set bit0_complement ""
foreach pin [eco_flag_pins $bit0_gate] {
  lassign $pin iterm inverted
  if {$inverted} {
    set bit0_complement $iterm
  }
}
if {$bit0_complement eq "" || [llength [eco_flag_pins $bit0_gate]] != 2} {
  error "eco: [$bit0_gate getName] does not take the flag and its complement"
}

# the chain's first carry and bit 1's flag: the gates of the cone that take count bits 0 and 1
# and the flag
set carry_gate ""
set bit1_flag ""
set c01 [list [[lindex $count 0] getName] [[lindex $count 1] getName]]
dict for {name inst} $count_cone {
  set inputs [eco_input_nets $inst]
  if {[is_repeater $inst] || [lsearch -exact $inputs [lindex $c01 0]] < 0 || [lsearch -exact $inputs [lindex $c01 1]] < 0} {
    continue
  }
  set pins [eco_flag_pins $inst]
  if {[llength $pins] != 1 || [lindex $pins 0 1]} {
    error "eco: [$inst getName] takes count bits 0 and 1 but not the flag once, in its true polarity"
  }
  set pin [lindex $pins 0 0]
  set flag_net [$pin getNet]
  # bit 1's flag comes through a local copy whose only load is this pin
  if {[llength [lmap iterm [$flag_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 1} {
    if {$bit1_flag ne ""} {
      error "eco: two gates take bit 1's flag"
    }
    set bit1_flag $pin
  } else {
    if {$carry_gate ne ""} {
      error "eco: two gates start the carry chain"
    }
    set carry_gate $inst
  }
}
if {$carry_gate eq "" || $bit1_flag eq ""} {
  error "eco: the carry chain's first gate or bit 1's flag was not found"
}
set carry [eco_output_net $carry_gate]
set carry_loads [lmap iterm [$carry getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $carry_loads {
  if {![dict exists $count_cone [[$iterm getInst] getName]]} {
    error "eco: the first carry [$carry getName] leaves the count's cone at [[$iterm getInst] getName]"
  }
}
utl::info FLW 962 [format "eco: bit 0 complement %s/%s, bit 1 flag %s/%s, first carry %s of %s" \
  [[$bit0_complement getInst] getName] [[$bit0_complement getMTerm] getName] \
  [[$bit1_flag getInst] getName] [[$bit1_flag getMTerm] getName] [$carry getName] [$carry_gate getName]]

# not_full = x OR y: x = NAND2 (bits 0 to 3 by AND4, bits 8 to 15 by NOR2 of complement pairs
# and AND4), y = NAND2 (bits 4 and 5, bits 6 and 7 by AO21 with B tied low). The gates go to the
# two islands nearest the count registers as one group, so that the path from the count through
# not_full to the first carry crosses between them once: the near island takes the NOR2 of bits
# 12 to 15, the AND4 of bits 8 to 15, the AO21 of bits 4 and 5, both NAND2 and the OA21 of the
# first carry; the far one the NOR2 of bits 8 to 11, the AND4 of bits 0 to 3, the AO21 of bits 6
# and 7, and the OA21 and inverter of the flag of bits 0 and 1, whose paths have time to spare.
lassign [eco_islands_near {*}[eco_mean_centre $count_flops]] near far
utl::info FLW 963 "eco: islands $near and $far for the count"
set pairs {}
foreach k {0 1 2 3} {
  set low [expr {8 + 2 * $k}]
  lappend pairs [eco_gate NOR2x1_ASAP7_75t_L eco_cr1_count_pair_$k \
    [dict create A [lindex $count_n $low] B [lindex $count_n [expr {$low + 1}]]] \
    [lrange $count_flops $low [expr {$low + 1}]] [expr {$k < 2 ? $far : $near}]]
}
set high_gate [eco_gate AND4x1_ASAP7_75t_L eco_cr1_count_high \
  [dict create A [eco_output_net [lindex $pairs 0]] B [eco_output_net [lindex $pairs 1]] \
    C [eco_output_net [lindex $pairs 2]] D [eco_output_net [lindex $pairs 3]]] $pairs $near]
set low_gate [eco_gate AND4x1_ASAP7_75t_L eco_cr1_count_low \
  [dict create A [lindex $count 0] B [lindex $count 1] C [lindex $count 2] D [lindex $count 3]] \
  [lrange $count_flops 0 3] $far]
set middle {}
foreach k {0 1} {
  set low [expr {4 + 2 * $k}]
  lappend middle [eco_gate AO21x1_ASAP7_75t_L eco_cr1_count_middle_$k \
    [dict create A1 [lindex $count $low] A2 [lindex $count [expr {$low + 1}]]] \
    [lrange $count_flops $low [expr {$low + 1}]] [expr {$k == 0 ? $near : $far}]]
}
set not_full_a [eco_gate NAND2x1_ASAP7_75t_L eco_cr1_not_full_a \
  [dict create A [eco_output_net $low_gate] B [eco_output_net $high_gate]] [list $low_gate $high_gate] $near]
set not_full_b [eco_gate NAND2x1_ASAP7_75t_L eco_cr1_not_full_b \
  [dict create A [eco_output_net [lindex $middle 0]] B [eco_output_net [lindex $middle 1]]] $middle $near]
set not_full [dict create A1 [eco_output_net $not_full_a] A2 [eco_output_net $not_full_b]]

# the chain's first carry
set carry_gate_new [eco_gate OA21x2_ASAP7_75t_L eco_cr1_count_carry \
  [dict merge $not_full [dict create B $carry]] \
  [concat [list $carry_gate] [lmap iterm $carry_loads {$iterm getInst}]] $near]
foreach iterm $carry_loads {
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] [eco_output_net $carry_gate_new]
}

# bit 1's flag and bit 0's complement input
set flag_gate [eco_gate OA21x2_ASAP7_75t_L eco_cr1_count_flag \
  [dict merge $not_full [dict create B [$bit1_flag getNet]]] \
  [list [$bit1_flag getInst] [$bit0_complement getInst]] $far]
set flag_n_gate [eco_gate INVx2_ASAP7_75t_L eco_cr1_count_flag_n \
  [dict create A [eco_output_net $flag_gate]] [list [$bit0_complement getInst]] $far]
eco_connect [$bit1_flag getInst] [[$bit1_flag getMTerm] getName] [eco_output_net $flag_gate]
eco_connect [$bit0_complement getInst] [[$bit0_complement getMTerm] getName] [eco_output_net $flag_n_gate]
