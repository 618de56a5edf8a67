# Worst setup and hold slack of the paths through each net of a list (the changed nets of a
# metal-only change), on a routed layout at one corner and one mode
# (runs, metal-only change). LAYOUT_* as scripts/load_layout.tcl reads them; ECO_NETS lists the
# nets, one a line; LAYOUT_OUT gets a line for each net: name, setup slack, hold slack (ps),
# and the endpoints of the two paths. A net that no timed path passes gets "untimed".

source [file dirname [info script]]/load_layout.tcl

set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
if {[llength $names] == 0} {
  error "eco_slack: no nets in $::env(ECO_NETS)"
}

proc worst_path {net delay} {
  set ends [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set out [open $::env(LAYOUT_OUT) w]
puts $out "# net setup_ps hold_ps setup_endpoint hold_endpoint ($::env(LAYOUT_CORNER), [file tail $::env(LAYOUT_SDC)])"
foreach name $names {
  if {[get_nets -quiet $name] eq ""} {
    error "eco_slack: no net $name in the layout"
  }
  set fields [list $name]
  set points {}
  foreach delay {max min} {
    set end [worst_path $name $delay]
    if {$end eq ""} {
      lappend fields untimed
      lappend points -
    } else {
      lappend fields [format %.1f [expr {[$end slack] * 1e12}]]
      lappend points [get_full_name [[$end path] pin]]
    }
  }
  puts $out [join [concat $fields $points] " "]
}
close $out
