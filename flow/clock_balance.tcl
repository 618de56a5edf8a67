source $::env(FLOW_SCRIPTS)/netlist.tcl

set block [ord::get_db_block]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set offset $::env(MEMORY_CLOCK_OFFSET)
set pad_cells $::env(CLOCK_PAD_CELLS)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  estimate_parasitics -placement
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# trees of the core clock and the pin in front of each root
# The side branches share the delay in front of their common buffer, which sets the west side,
# and the east side then gets its own in front of its branch buffer. The west side, stage 1 of
# the pass-through bus, is clocked PASS_THROUGH_EARLY ahead of the others. That takes hold time
# off the bus inputs, whose delay counts from the registers' mean arrival, and gives it to the
# hop across the die. The column's free-running tree starts at its buffer's input, each gated
# tree at its gate's clock pin and each memory group at its clock buffer's input. Memories are
# left out of the register means.
set early $::env(PASS_THROUGH_EARLY)
proc input_of {block name} {
  [$block findInst $name] findITerm A
}
proc output_net_of {block name} {
  [[$block findInst $name] findITerm Y] getNet
}
set register_trees [list \
  [list west [input_of $block clk_trunk_sides] [output_net_of $block clk_branch_west] -$early] \
  [list east [input_of $block clk_branch_east] [output_net_of $block clk_branch_east] 0] \
  [list clk_column_registers [input_of $block clk_column_registers] \
    [output_net_of $block clk_column_registers] 0]]

# The tester drives clk and hclk in phase in the shift mode, where the timer takes the paths
# between them as synchronous, the functional crossings included. The hclk tree is therefore
# set to the core clock's latency too, in front of its root.
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_roots [lmap iterm [$hclk_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $hclk_roots] != 1} {
  utl::error FLW 972 "hclk drives [llength $hclk_roots] pins, expected the root of its tree alone"
}
set hclk_root [lindex $hclk_roots 0]
lappend register_trees [list hclk $hclk_root [[output_of [$hclk_root getInst]] getNet] 0]

set memory_trees {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend register_trees [list [$inst getName] [$inst findITerm CLK] [[$inst findITerm GCLK] getNet] 0]
  } elseif {[regexp {^clk_memory_[a-z]+(_[a-z]+)?$} [$inst getName]]} {
    lappend memory_trees [list [$inst getName] [$inst findITerm A] [[$inst findITerm Y] getNet] 0]
  }
}

set sinks [dict create]
set means [dict create]
foreach tree [concat $register_trees $memory_trees] {
  lassign $tree name input net shift
  set pins {}
  foreach iterm [tree_sinks $net] {
    set memory [[[$iterm getInst] getMaster] isBlock]
    if {$memory == ($tree in $memory_trees)} {
      lappend pins [pin_name $iterm]
    }
  }
  dict set sinks $name $pins
  dict set means $name [mean_arrival $pins]
}
set latest [tcl::mathfunc::max {*}[lmap tree $register_trees {
  expr {[dict get $means [lindex $tree 0]] - [lindex $tree 3]}
}]]

proc register_mean {trees sinks} {
  set pins {}
  foreach tree $trees {
    lappend pins {*}[dict get $sinks [lindex $tree 0]]
  }
  mean_arrival $pins
}

# delay in front of the early trees
# Every register tree gets the slowest pad buffer in front of its root until one more would
# overshoot the latest tree's mean arrival at the slow corner. The last step is then chosen
# from one more pad of each size and threshold voltage, a new size for the last pad, or no
# change, whichever comes closest. The memories aim at the planned offset ahead of the
# registers' mean.
set report {}
foreach tree [concat $register_trees $memory_trees] {
  lassign $tree name input net shift
  set pins [dict get $sinks $name]
  if {$tree eq [lindex $memory_trees 0]} {
    set memory_target [expr {[register_mean $register_trees $sinks] - $offset}]
  }
  set target [expr {$tree in $memory_trees ? $memory_target : $latest + $shift}]
  set before [dict get $means $name]
  set mean $before
  set added 0
  while {$target - $mean > $tolerance} {
    add_pad $input [lindex $pad_cells 0]
    set next [mean_arrival $pins]
    if {$next > $target} {
      remove_pad [[driver_of [$input getNet]] getInst]
      break
    }
    set mean $next
    incr added
  }
  if {abs($target - $mean) > $tolerance} {
    set choices [lmap cell $pad_cells {list add $cell}]
    if {$added > 0} {
      lappend choices {*}[lmap cell $pad_cells {list size $cell}]
    }
    set best ""
    set best_error [expr {abs($target - $mean)}]
    foreach choice $choices {
      lassign $choice move cell
      if {$move eq "add"} {
        add_pad $input $cell
        set error [expr {abs($target - [mean_arrival $pins])}]
        remove_pad [[driver_of [$input getNet]] getInst]
      } else {
        set pad [[driver_of [$input getNet]] getInst]
        set master [$pad getMaster]
        $pad swapMaster [[ord::get_db] findMaster $cell]
        set error [expr {abs($target - [mean_arrival $pins])}]
        $pad swapMaster $master
      }
      if {$error < $best_error} {
        set best $choice
        set best_error $error
      }
    }
    if {$best ne ""} {
      lassign $best move cell
      if {$move eq "add"} {
        add_pad $input $cell
        incr added
      } else {
        [[driver_of [$input getNet]] getInst] swapMaster [[ord::get_db] findMaster $cell]
      }
    }
    set mean [mean_arrival $pins]
  }
  lappend report [format "%-26s %5d pins %6.1f -> %6.1f ps (target %6.1f), %d buffers" \
    $name [llength $pins] $before $mean $target $added]
}
foreach line $report {
  utl::info FLW 971 "clock balance: $line"
}

# the trunk and its padding stay as they are through the repairs
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|branch|column|memory|pad)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
