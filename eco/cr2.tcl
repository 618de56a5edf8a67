# Change request CR-2 in metal (plan, section Change request CR-2 in metal), sourced by
# eco/edit.tcl with its procedures. Every object is found by query, and each query fails
# unless it finds what the plan expects.

# (a) A fabric reset clears the core's copy of CTRL.enable
# The copy's next state becomes (its release 2.0 next state) AND NOT (the fabric reset as the
# core sees it): an AO21 with its B input left on the tie net, in the island nearest to the copy
# and to the synchroniser's output register. That register's QN is the complement of the reset
# as the core sees it; in release 2.0 it already enters the copy's cone through the load of the
# configuration handshake, whose clear it is.
set enable_flop [eco_registers {u_cdc.cfg_enable*} 1]
set reset_flop [eco_registers {u_cdc.u_fab_rst_to_core.q*} 1]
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
  error "eco: the fabric reset as the core sees it, [$reset_n getName], does not enter the cone of [$enable_flop getName]/D"
}
set enable_next [$enable_d getNet]
set enable_gate [eco_gate AO21x1_ASAP7_75t_L eco_cr2_enable_next \
  [dict create A1 $enable_next A2 $reset_n] [list $enable_flop $reset_flop]]
eco_connect $enable_flop D [eco_output_net $enable_gate]
