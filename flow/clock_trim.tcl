set block [ord::get_db_block]
set early $::env(PASS_THROUGH_EARLY)
set tolerance $::env(CLOCK_TRIM_TOLERANCE)

proc arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc mean_of {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  expr {$total / [llength $iterms]}
}

# pad buffers in front of a pin, nearest first
proc pads_before {iterm} {
  set pads {}
  while 1 {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match clk_pad* [[$driver getInst] getName]]} {
      return $pads
    }
    lappend pads [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

# registers' mean at the slow corner
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set mean [expr {$total / $count}]

# pass-through stages to the registers' mean
# The two side branches are wires of about 115 um that the tree step built by hand, and on
# routed wires they come out later against the trees that the tree builder made than their
# estimates did. Each side is set here from its routed wires, stage 1 PASS_THROUGH_EARLY
# ahead of the mean and stage 2 on it: pad buffers come out of its delay where it is late and
# go in where it is early. The west side moves by the delay that both sides share, the east
# side then by its own.
set sides [list \
  west [[$block findInst clk_trunk_sides] findITerm A] [[[$block findInst clk_branch_west] findITerm Y] getNet] -$early \
  east [[$block findInst clk_branch_east] findITerm A] [[[$block findInst clk_branch_east] findITerm Y] getNet] 0]
set errors [dict create]
foreach {side input net shift} $sides {
  dict set errors $side [expr {[mean_of [tree_sinks $net]] - $mean - $shift}]
}
set moved 0.0
foreach {side input net shift} $sides {
  set error [expr {[dict get $errors $side] - $moved}]
  set change 0.0
  set removed 0
  set added 0
  if {$error > $tolerance} {
    foreach pad [pads_before $input] {
      set delay [expr {[arrival [$pad findITerm Y]] - [arrival [$pad findITerm A]]}]
      if {$error - $change < $delay / 2} {
        break
      }
      remove_pad $pad
      set change [expr {$change + $delay}]
      incr removed
    }
  } elseif {$error < -$tolerance} {
    set step $::env(CLOCK_TRIM_STEP)
    while {$change - $error > $step / 2} {
      add_pad $input [lindex $::env(CLOCK_PAD_CELLS) 0]
      set change [expr {$change - $step}]
      incr added
    }
  }
  set moved [expr {$moved + $change}]
  utl::info FLW 981 [format "clock trim: %s side %.1f ps off its place against the mean %.1f ps, %d pad buffers out, %d in, about %.1f ps earlier" \
    $side $error $mean $removed $added $change]
}

