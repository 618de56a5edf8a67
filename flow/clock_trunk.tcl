source $::env(FLOW_SCRIPTS)/netlist.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]

# memory clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers. Their clock pins are taken off here and hung on the register tree once it stands.
set memories 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    incr memories
  }
}

# branch boundaries
# A sink belongs to a bank group when it lies west of the west group's inner channel or east
# of the east group's. Everything between belongs to the centre column.
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set corridor_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle_y} {
    set corridor_bottom [expr {max($corridor_bottom, [$box yMax])}]
  }
  if {[$box xMax] < $middle_x} {
    set west_edge [expr {max($west_edge, [$box xMax] + $channel)}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] - $channel)}]
  }
}

# trunk
# From the clk pin at the middle of the south edge straight up to the die centre, where its
# buffers stand just south of the corridor, which leaves the corridor's crossing of the centre
# column to the bus. There the centre buffer drives the centre column's branch and a buffer for
# the two side branches, whose own buffers stand in the corridor at the middle of their bank
# groups. The two sides share that buffer so that any delay that balances them against the
# column stays common to both, which keeps it out of the pass-through hop's variation. The
# column branch feeds every clock gate itself, so that the gated trees start as early as the
# free-running ones, and one more buffer for the column's free-running registers.
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set south_net [clock_buffer $trunk_master clk_trunk_south $clock_net $pin_x [$core yMin]]
set centre_y [expr {$corridor_bottom - round($::env(CLOCK_TRUNK_SETBACK) * $dbu)}]
set centre_net [clock_buffer $trunk_master clk_trunk_centre $south_net $middle_x $centre_y]
set sides_net [clock_buffer $trunk_master clk_trunk_sides $centre_net $middle_x $centre_y]
set west_net [clock_buffer $trunk_master clk_branch_west $sides_net \
  [expr {([$core xMin] + $west_edge) / 2}] $middle_y]
set east_net [clock_buffer $trunk_master clk_branch_east $sides_net \
  [expr {($east_edge + [$core xMax]) / 2}] $middle_y]
set column_net [clock_buffer $trunk_master clk_branch_column $centre_net $middle_x $centre_y]
set registers_net [clock_buffer $trunk_master clk_column_registers $column_net $middle_x $centre_y]

# clock gates to their registers
# The placer puts a gate beside the logic of its enable. For a bank's read register that is the
# bank's edge, up to 117 um from the registers, and the gate's tree then ran out and back: with
# the 16 bank read gates left where the placer put them, the latest tree's mean arrival at the
# tree step was 396.5 ps at SS. Each gate moves to the centre of the registers that it clocks,
# so that the long wire is its enable, a data net with a whole cycle, and not its clock: 356.8
# ps. Moving only the gates outside the box of their registers gave 378.2 ps. The legalisation
# after the tree step puts each gate on a free site nearby.
proc move_to_sinks {gate} {
  set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    utl::error FLW 953 "clock gate [$gate getName] clocks nothing"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set box [$gate getBBox]
  set x [expr {$sum_x / [llength $sinks] - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {$sum_y / [llength $sinks] - ([$box yMax] - [$box yMin]) / 2}]
  utl::info FLW 952 [format "clock gate %s: %d registers, moved %.1f um to their centre" \
    [$gate getName] [llength $sinks] \
    [expr {hypot($x - [$box xMin], $y - [$box yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# sinks to their branches
set moved [dict create west 0 east 0 column 0 gates 0]
set gated_nets {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq [$block findInst clk_trunk_south]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[is_clock_gate $inst]} {
    set branch gates
    set net $column_net
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    move_to_sinks $inst
  } elseif {$x < $west_edge} {
    set branch west
    set net $west_net
  } elseif {$x > $east_edge} {
    set branch east
    set net $east_net
  } else {
    set branch column
    set net $registers_net
  }
  $iterm disconnect
  $iterm connect $net
  dict incr moved $branch
}
utl::info FLW 951 [format "clock trunk: %d memory clock pins taken off; registers west %d, east %d, column %d; %d clock gates" \
  $memories [dict get $moved west] [dict get $moved east] [dict get $moved column] [dict get $moved gates]]

# The tree builder makes trees only on the nets that it is given, so every gate's output is
# listed beside the branches and the fabric clock.
set tree_nets [concat [list [$west_net getName] [$east_net getName] [$registers_net getName]] \
  $gated_nets [list [[[$block findBTerm hclk] getNet] getName]]]

# The flow's tree step reads its options after this hook, so the list of nets found here
# goes in with them.
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets] $::env(CLOCK_TREE_OPTIONS)]
