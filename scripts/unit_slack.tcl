set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/gonbad_adr.v"}]
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT SLVT RVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $file
    }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $netlist
link_design gonbad_adr
read_sdc $constraints

with_output_to_variable report { report_checks -path_delay max -group_path_count 1000000 -format end }

set worst {}
set endpoints 0
foreach line [split $report "\n"] {
    if {![regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} continue
    incr endpoints
    set unit [expr {[string first . $endpoint] > 0 ? [lindex [split $endpoint .] 0] : "(ports and top level)"}]
    regsub {\[[0-9]+\]$} $unit "" unit
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $endpoint]
    }
    if {$slack < 0} {
        dict incr failing $unit
    }
}
if {!$endpoints} {
    puts stderr "unit_slack.tcl: no timed endpoint found in the report"
    exit 1
}

puts [format "%-24s %10s %8s  %s" unit "WNS ps" failing "worst endpoint"]
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $worst] {
    set count [expr {[info exists failing] && [dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts [format "%-24s %10.1f %8d  %s" $unit [lindex $entry 0] $count [lindex $entry 1]]
}
puts "$endpoints endpoints"
