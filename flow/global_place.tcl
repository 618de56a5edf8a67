# corridor keep-out ends with global placement
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_SCRIPTS)/netlist.tcl

# port strips of the bus
# Each pt_in port buffer, and each repeater between a stage 2 flip-flop and its pt_out pin,
# joins the strip at its mouth. The detailed placement then moves it there.
proc hold_in_strip {block group_name inst} {
  set group [$block findGroup $group_name]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  $group addInst $inst
  set y [lindex [$inst getLocation] 1]
  set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
}

set strip_cells 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[string match {pt_in*} [$bterm getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        hold_in_strip $block pt_ports_in [$iterm getInst]
        incr strip_cells
      }
    }
  } elseif {[string match {pt_out*} [$bterm getName]]} {
    set driver [driver_of $net]
    while {$driver ne "" && [is_repeater [$driver getInst]]} {
      hold_in_strip $block pt_ports_out [$driver getInst]
      incr strip_cells
      set driver [driver_of [lindex [input_nets [$driver getInst]] 0]]
    }
  }
}
utl::info FLW 942 "port strips: $strip_cells cells of the pass-through bus"

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
estimate_parasitics -placement
