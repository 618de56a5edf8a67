set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

source $::env(FLOW_SCRIPTS)/netlist.tcl

# clock domain: the port that a clock pin comes from, through buffers, inverters and gates
proc clock_port {net} {
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [lindex [input_nets $inst] 0]
    } else {
      return ""
    }
  }
  return ""
}

proc flop_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flip-flops and their clock domains, spares aside
set flops {}
set domain [dict create]
set domain_of_net [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set name [$clock_net getName]
  if {![dict exists $domain_of_net $name]} {
    dict set domain_of_net $name [clock_port $clock_net]
  }
  set port [dict get $domain_of_net $name]
  if {$port eq ""} {
    utl::error FLW 931 "no clock port found for [$inst getName]"
  }
  dict set domain $inst $port
  lappend flops $inst
}
set ports [lsort -unique [dict values $domain]]
utl::info FLW 932 "scan stitch: [llength $flops] flip-flops on clocks $ports"

# crossing receivers
# A flip-flop fed from another clock within a few gates receives a crossing. No chain may end
# on one, and a receiver whose output feeds exactly one flip-flop of its own clock (the first
# stage of a synchroniser) keeps that second stage right behind it in the chain.
set counts [dict create]
foreach inst $flops {
  dict incr counts [dict get $domain $inst]
}
set minority [lindex [lsort -stride 2 -index 1 -integer $counts] 0]
set receivers {}
foreach inst $flops {
  if {[dict get $domain $inst] ne $minority} {
    continue
  }
  foreach other [flops_downstream [flop_output_net $block $inst] 3] {
    if {[dict exists $domain $other] && [dict get $domain $other] ne $minority} {
      lappend receivers $other
    }
  }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    foreach other [flops_upstream $data 3] {
      if {[dict exists $domain $other] && [dict get $domain $other] ne $minority} {
        lappend receivers $inst
      }
    }
  }
}
set receivers [lsort -unique $receivers]
set follower [dict create]
foreach inst $receivers {
  set next [flops_downstream [flop_output_net $block $inst] 3]
  if {[llength $next] == 1 && [dict exists $domain $next] \
      && [dict get $domain $next] eq [dict get $domain $inst] && $next ni $receivers} {
    dict set follower $inst $next
  }
}
utl::info FLW 933 "scan stitch: [llength $receivers] crossing receivers, [dict size $follower] synchroniser pairs"

# units of the chains: single flip-flops, or a synchroniser pair kept together
set paired [dict values $follower]
set units {}
foreach inst $flops {
  if {$inst in $paired} {
    continue
  }
  lassign [centre $inst] x y
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lappend units [list $x $y $members]
}
set units [lsort -integer -index 0 $units]

# stripes
# Chain k takes the k-th stripe from west to east, holding exactly its share of flip-flops,
# so that all lengths are within one.
set total [llength $flops]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set stripes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {$base + ($chain < $extra ? 1 : 0)}]
  set taken {}
  set count 0
  while {$count < $target} {
    set index 0
    if {[llength [lindex $units 0 2]] > $target - $count} {
      set index -1
      for {set look 0} {$look < [llength $units]} {incr look} {
        if {[llength [lindex $units $look 2]] == 1} {
          set index $look
          break
        }
      }
      if {$index < 0} {
        utl::error FLW 934 "scan stitch: cannot balance chain $chain"
      }
    }
    set unit [lindex $units $index]
    set units [lreplace $units $index $index]
    lappend taken $unit
    incr count [llength [lindex $unit 2]]
  }
  lappend stripes $taken
}

# order within a stripe
# Up the west half and down the east half, so that both ends lie at the south edge next to the
# chain's ports. Where clocks mix, the clock met first keeps the head of the chain, and each
# change of clock passes a lockup latch clocked by the clock that launches into it.
# In each half the flip-flops of one clock gate, or of the free-running tree, follow each other,
# groups in the order of their mean height. Hops between the trees of two gates, whose
# insertion delays differ, took two thirds of the hold buffers when the chain followed height
# alone.
proc by_clock_gate {units order} {
  set groups [dict create]
  foreach unit $units {
    set inst [lindex $unit 2 0]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $unit
  }
  set keyed {}
  dict for {name members} $groups {
    set sum 0
    foreach unit $members {
      incr sum [lindex $unit 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set sequence {}
  foreach entry [lsort -integer $order -index 0 $keyed] {
    lappend sequence {*}[lsort -integer $order -index 1 [lindex $entry 1]]
  }
  return $sequence
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lsort -integer -index 0 [lindex $stripes $chain]]
  set half [expr {[llength $stripe] / 2}]
  set west [by_clock_gate [lrange $stripe 0 [expr {$half - 1}]] -increasing]
  set east [by_clock_gate [lrange $stripe $half end] -decreasing]
  set sequence {}
  foreach unit [concat $west $east] {
    lappend sequence {*}[lindex $unit 2]
  }
  set order {}
  foreach inst $sequence {
    set port [dict get $domain $inst]
    if {$port ni $order} {
      lappend order $port
    }
  }
  # the last clock of a chain must hold a plain flip-flop for the chain to end on
  set plain_ports {}
  foreach inst $sequence {
    if {$inst ni $receivers && $inst ni $paired && ![dict exists $follower $inst]} {
      lappend plain_ports [dict get $domain $inst]
    }
  }
  if {[lindex $order end] ni $plain_ports} {
    foreach port $order {
      if {$port in $plain_ports} {
        set order [concat [lsearch -all -inline -not -exact $order $port] [list $port]]
        break
      }
    }
  }
  set ordered {}
  foreach port $order {
    foreach inst $sequence {
      if {[dict get $domain $inst] eq $port} {
        lappend ordered $inst
      }
    }
  }

  # a chain that would end on a receiver ends on the nearest plain flip-flop of its clock instead
  if {[lindex $ordered end] in $receivers} {
    set last_port [dict get $domain [lindex $ordered end]]
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      set inst [lindex $ordered $index]
      if {$inst ni $receivers && $inst ni $paired && ![dict exists $follower $inst]
          && [dict get $domain $inst] eq $last_port} {
        set ordered [concat [lreplace $ordered $index $index] [list $inst]]
        break
      }
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set pin_box [$scan_in getBBox]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $in_buffer setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] \
    [[$block getCoreArea] yMin]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$in_buffer findITerm Y] connect $previous
  # the scan input's port buffer is kept through the repairs, which would take it out
  $in_buffer setDoNotTouch 1

  puts $report "chain $chain scan_in\[$chain\] [llength $ordered]"
  set last_port ""
  set last_inst ""
  foreach inst $ordered {
    set port [dict get $domain $inst]
    if {$last_port ne "" && $port ne $last_port} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      lassign [centre $last_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $previous
      puts $report "  [$latch getName] lockup $last_port"
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set previous [flop_output_net $block $inst]
    puts $report "  [$inst getName] $port"
    set last_port $port
    set last_inst $inst
  }
  if {$last_inst in $receivers} {
    utl::error FLW 935 "scan stitch: chain $chain ends on a crossing receiver"
  }

  # the output keeps its port buffer, which now takes the chain instead of the tie cell
  set net [$scan_out getNet]
  set driver [driver_of $net]
  set stage ""
  while {$driver ne "" && [is_repeater [$driver getInst]]} {
    set stage [$driver getInst]
    set driver [driver_of [lindex [input_nets $stage] 0]]
  }
  if {$stage eq ""} {
    set port_net $net
    $scan_out disconnect
    set stage [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $scan_out connect $out_net
    [$stage findITerm Y] connect $out_net
    lassign [centre $last_inst] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED

    # the tie that drove the port goes with its net, which kept the port's name
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
      }
    }
  }
  foreach iterm [$stage getITerms] {
    if {[$iterm isInputSignal]} {
      set stage_input $iterm
    }
  }
  set old_net [$stage_input getNet]
  $stage_input connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  puts $report "  scan_out\[$chain\]"
}
close $report
utl::info FLW 936 "scan stitch: $chains chains of $base to [expr {$base + ($extra > 0)}] flip-flops, $latches lockup latches"
