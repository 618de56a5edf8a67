# Every endpoint's worst path of one kind (setup or hold) on a layout at one corner and one mode,
# down to a slack bar: one line a path with its slack in ps, start pin, end pin, and the clocks of
# its launch and capture (- where the path has none). Read by
# scripts/speed_classes.py, which groups them by class (plan, section Speed grade 1.5 GHz).
# LAYOUT_* as scripts/load_layout.tcl reads them; SPEED_DELAY is max (setup) or min (hold);
# SPEED_SLACK_MAX the bar in ps (paths at or below it); LAYOUT_OUT the list.

source [file dirname [info script]]/load_layout.tcl

set delay $::env(SPEED_DELAY)
if {$delay ni {max min}} {
  error "speed_paths: SPEED_DELAY must be max or min, not $delay"
}
# the bar in the user unit of time, ps, as the command takes it
set bar $::env(SPEED_SLACK_MAX)
set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $bar -sort_by_slack]

set out [open $::env(LAYOUT_OUT) w]
puts $out "# slack_ps start end launch_clock capture_clock ($::env(LAYOUT_CORNER), [file tail $::env(LAYOUT_SDC)], $delay, slack <= $::env(SPEED_SLACK_MAX) ps)"
set count 0
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $end $side]
    lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
  }
  puts $out [format "%.1f %s %s %s %s" [expr {[$end slack] * 1e12}] $start $stop {*}$clocks]
  incr count
}
# the worst slack of the whole mode, also where no path lies under the bar
set worst [worst_slack -$delay]
puts $out [format "# worst %.1f paths %d" $worst $count]
close $out
puts "speed_paths: $count paths at or below $::env(SPEED_SLACK_MAX) ps, worst [format %.1f $worst] ps"
