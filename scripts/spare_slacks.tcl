# Placement-stage slack of each standard cell of a legal layout database
# Run by the flow's make ('run' target) with CORNERS set to the one corner to time. Reads
# SLACKS_INPUT, the constraints SLACKS_SDC and the flow's parasitics settings, estimates the
# parasitics from the placement (the clocks are ideal until the tree is built), and writes
# SLACKS_OUT:
#   cell   instance, worst setup slack and worst hold slack (ps) over its signal pins that carry no
#          clock, 'none' where no timed path passes; one line for each standard cell that is not
#          fixed, spare cells (SLACKS_SPARE_PREFIX) aside
#   design max|min, worst slack and total negative slack (ps)
#   corner the corner timed
source [file dirname [info script]]/spare_load.tcl
require_settings spare_slacks {SLACKS_INPUT SLACKS_SDC SLACKS_OUT SLACKS_SPARE_PREFIX CORNERS} {SLACKS_INPUT SLACKS_SDC}
if {[llength $::env(CORNERS)] != 1} {
  error "spare_slacks: time one corner at a time, not '$::env(CORNERS)'"
}
load_placed $::env(SLACKS_INPUT) $::env(SLACKS_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set prefix $::env(SLACKS_SPARE_PREFIX)

# the least of the slacks that a path gives; a pin on no timed path reads as infinite
proc worst {values} {
  set finite {}
  foreach value $values {
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend finite $value
    }
  }
  if {[llength $finite] == 0} {
    return none
  }
  format %.2f [tcl::mathfunc::min {*}$finite]
}

set out [open $::env(SLACKS_OUT) w]
puts $out [join [list corner $::env(CORNERS)] \t]
set cells 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]] || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set setup {}
  set hold {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {[sta::is_clock $pin]} {
      continue
    }
    lappend setup [get_property $pin slack_max]
    lappend hold [get_property $pin slack_min]
  }
  puts $out [join [list cell [$inst getName] [worst $setup] [worst $hold]] \t]
  incr cells
}
foreach check {max min} {
  puts $out [join [list design $check [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $check]]] \
    [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]] \t]
}
close $out
if {$cells == 0} {
  error "spare_slacks: no standard cell timed in $::env(SLACKS_INPUT)"
}
puts "spare_slacks: $cells cells timed at corner $::env(CORNERS)"
