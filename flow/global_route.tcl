source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/netlist.tcl

# pass-through bus on the corridor's layers
# Each bus net from a stage 1 flip-flop, through its repeaters, to stage 2 keeps to M4-M6, so
# that the horizontal run stays on M6 and M4 and crosses the centre column in the corridor.
set block [ord::get_db_block]
set group [$block findGroup pt_stage_one]
set bus_nets {}
foreach inst [$group getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    lappend bus_nets [$net getName]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        set next [[output_of [$iterm getInst]] getNet]
      }
    }
    set net $next
  }
}
set_net_routing -layers M4-M6 [get_nets $bus_nets]
utl::info FLW 941 "pass-through bus: [llength $bus_nets] nets kept to M4-M6"
