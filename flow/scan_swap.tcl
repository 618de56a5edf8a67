set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Every flip-flop becomes its scan twin of the same size and flavour. The ASAP7 scan
# flip-flops have only an inverted output, so a flip-flop with a true output gets an inverter
# behind the new one. Flip-flops with an asynchronous reset have no twin and stay as they are,
# which the two reset synchronisers need.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set inverted 0
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge negated size flavour
  set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan twin for $master_name"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$pin eq "Q"} {
      set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_${flavour}"] "${name}_qinv"]
      set output [odb::dbNet_create $block "${name}_qn"]
      [$scan findITerm QN] connect $output
      [$inverter findITerm A] connect $output
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  $scan setDoNotTouch $dont_touch
  incr swapped
}

set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DLL|DHL)} $master_name]} {
    lappend kept "[$inst getName] ($master_name)"
  }
}
utl::info FLW 912 "scan swap: $swapped flip-flops, $inverted with an output inverter"
foreach entry $kept {
  utl::info FLW 913 "scan swap: kept $entry"
}
