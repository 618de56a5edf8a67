source $::env(FLOW_SCRIPTS)/netlist.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# memory groups
# The frame banks form four groups, a row of four banks on each side of the corridor in each
# bank group, and the template bank and period buffers a fifth at the north end. Each group
# gets one clock buffer at the middle of its clock pins, fed from the centre of the trunk, so
# that the balancing step can set it ahead of the registers by delay in front of it.
set trunk_net [[[$block findInst clk_trunk_centre] findITerm Y] getNet]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    set group north
  } else {
    set side [expr {$x < $middle_x ? "west" : "east"}]
    set row [expr {$y < $middle_y ? "lower" : "upper"}]
    set group ${side}_$row
  }
  dict lappend groups $group [list $iterm $x $y]
}

# A memory's clock pin loads 25 fF, so each gets a buffer of its own beside it, and the
# group's buffer drives these.
set group_master [$db findMaster $::env(MEMORY_CLOCK_CELL)]
set pin_master [$db findMaster $::env(MEMORY_PIN_CELL)]

dict for {group pins} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / [llength $pins]}]
  set group_net [clock_buffer $group_master clk_memory_$group $trunk_net $x $y]
  set index 0
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y
    set net [clock_buffer $pin_master clk_memory_${group}_$index $group_net $pin_x $pin_y]
    $iterm connect $net
    incr index
  }
  utl::info FLW 961 "memory clock: clk_memory_$group drives [llength $pins] memories"
}

detailed_placement
