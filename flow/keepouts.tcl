source $::env(FLOW_SCRIPTS)/netlist.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

proc hold_in_region {block name insts left bottom right top} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 922 [format "%s: %d cells in %.2f x %.2f um" $name [llength $insts] \
    [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}]]
}

# read registers beside the small memories
# The read register of the template bank and of each period buffer (the flip-flops that its
# outputs reach within two gates, with the gates between that serve only them) is held in the
# channel beside the memory's pin edge. The pins lie on the west edge in R0 and on the east
# edge when mirrored. The frame banks' read registers stay free: the column adders take their
# words in the next cycle at mid-height, so timing places them between bank and centre column.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    continue
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[flops_downstream [$iterm getNet] 2]
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    continue
  }
  set members $registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [is_flop $gate] || [[$gate getMaster] getType] eq "BLOCK"} {
        continue
      }
      set output [output_of $gate]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set private 1
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal] && [lsearch -exact $registers [$next getInst]] < 0} {
          set private 0
        }
      }
      if {$private} {
        lappend members $gate
      }
    }
  }
  set members [lsort -unique $members]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {[$box xMax] + $halo_x}]
    set right [expr {[$box xMax] + $channel}]
  } else {
    set left [expr {[$box xMin] - $channel}]
    set right [expr {[$box xMin] - $halo_x}]
  }
  set name [string map {\\ "" [ _ ] "" . _} [$inst getName]]
  hold_in_region $block "read_$name" $members $left [$box yMin] $right [$box yMax]
}

# corridor between the bank rows
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set corridor_bottom [$core yMin]
set corridor_top [$core yMax]
set west_group_right [$core xMin]
set east_group_left [$core xMax]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} {
    set corridor_bottom [expr {max($corridor_bottom, [$box yMax])}]
  } else {
    set corridor_top [expr {min($corridor_top, [$box yMin])}]
  }
  if {[$box xMax] <= ([$core xMin] + [$core xMax]) / 2} {
    set west_group_right [expr {max($west_group_right, [$box xMax])}]
  } else {
    set east_group_left [expr {min($east_group_left, [$box xMin])}]
  }
}
set corridor_bottom [expr {$corridor_bottom + $halo_y}]
set corridor_top [expr {$corridor_top - $halo_y}]

# pass-through stages
# Stage 1 is every flip-flop that a pt_in bit reaches through buffers or inverters, stage 2
# every one that drives a pt_out bit so. Each stage is held at its own end of the corridor.
# Every bit also gets a port buffer and, in stage 2, an output inverter, about half a
# flip-flop more, so the region is three times the flip-flops' area, which is half density.
set stage_one {}
set stage_two {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[string match {pt_in*} [$bterm getName]]} {
    lappend stage_one {*}[flops_downstream $net 4 0]
  } elseif {[string match {pt_out*} [$bterm getName]]} {
    lappend stage_two {*}[flops_upstream $net 4 0]
  }
}
set stage_one [lsort -unique $stage_one]
set stage_two [lsort -unique $stage_two]
if {[llength $stage_one] != 256 || [llength $stage_two] != 256} {
  utl::error FLW 921 "pass-through stages of [llength $stage_one] and [llength $stage_two] flip-flops, expected 256 each"
}

set stage_area 0
foreach inst $stage_one {
  set master [$inst getMaster]
  set stage_area [expr {$stage_area + double([$master getWidth]) * [$master getHeight]}]
}
set stage_length [expr {round(3.0 * $stage_area / ($corridor_top - $corridor_bottom))}]

hold_in_region $block pt_stage_one $stage_one \
  [$core xMin] $corridor_bottom [expr {[$core xMin] + $stage_length}] $corridor_top
hold_in_region $block pt_stage_two $stage_two \
  [expr {[$core xMax] - $stage_length}] $corridor_bottom [$core xMax] $corridor_top

# port strips
# The port buffers of the bus, and the output inverters of stage 2, are held in a strip at
# each corridor mouth, inside the stage region next to the pins, so that every bit crosses the
# mouth once. Left free, they went to the bank channels beyond the stages and each bit crossed
# the mouth twice, which overflowed it. The strips are filled after global placement, once the
# port buffers exist.
set port_depth [expr {round($::env(PASS_THROUGH_PORT_DEPTH) * $dbu)}]
hold_in_region $block pt_ports_in {} \
  [$core xMin] $corridor_bottom [expr {[$core xMin] + $port_depth}] $corridor_top
hold_in_region $block pt_ports_out {} \
  [expr {[$core xMax] - $port_depth}] $corridor_bottom [$core xMax] $corridor_top

# corridor keep-out
# The corridor's stretches between the bank rows stay free of standard cells during global
# placement, so that the bus runs straight through them. The blockages are taken away after
# global placement, which leaves these stretches to the bus repeaters. Each stretch stops one
# channel short of the inner banks, whose pins face that end, to leave their wrapper logic room.
odb::dbBlockage_create $block \
  [expr {[$core xMin] + $stage_length}] $corridor_bottom \
  [expr {$west_group_right - $channel}] $corridor_top
odb::dbBlockage_create $block \
  [expr {$east_group_left + $channel}] $corridor_bottom \
  [expr {[$core xMax] - $stage_length}] $corridor_top

# corridor crossing of the centre column
# Where the corridor crosses the centre column, the network and the column adders share its
# tracks with the bus and its repeaters. Global placement keeps their density there at
# CORRIDOR_CROSSING_DENSITY, which leaves the bus the tracks that the crossing overflowed on.
# The blockage ends with global placement, like the keep-outs above.
set micron [expr {double($dbu)}]
create_blockage -region [list \
  [expr {($west_group_right - $channel) / $micron}] [expr {$corridor_bottom / $micron}] \
  [expr {($east_group_left + $channel) / $micron}] [expr {$corridor_top / $micron}]] \
  -max_density $::env(CORRIDOR_CROSSING_DENSITY)

write_def $::env(RESULTS_DIR)/2_floorplan.def
