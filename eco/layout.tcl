# Metal-only change, later steps: a session on a DEF of the changed layout (ECO_IN_DEF)
#
# ECO_STEP route: ECO_IN_DEF is the edited layout in which every net but the changed ones has its
# wires as FIXED (scripts/eco_nets.py hold). The router keeps FIXED wires as they are and routes
# the nets without wires around them, on the signal layers ECO_SIGNAL_LAYERS alone. Antenna
# violations are mended with metal alone, so that no diode cell is added. The routed layout goes
# to ECO_OUT; the step fails if a violation is left.
# ECO_STEP database: ECO_IN_DEF is the spliced layout, written as the database ECO_OUT from which
# the flow's finishing steps go on, with the dont_touch of the instances and nets listed in
# ECO_DONT_TOUCH (the free spares, their ties and tie nets, the clock trunk's cells and the scan
# input buffers of the start layout), since a DEF does not carry it.

source $::env(FLOW_SCRIPTS)/platform_lefs.tcl
read_def $::env(ECO_IN_DEF)

switch $::env(ECO_STEP) {
  route {
    source $::env(FLOW_SCRIPTS)/route_layers.tcl
    set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
    # the whole changed layout, its overflow reported as the flow's global route reports it
    global_route -verbose -congestion_report_file $::env(ECO_CONGESTION)
    detailed_route -no_timing -bridge_antennas -output_drc $::env(ECO_DRC) -verbose 1
    detailed_route -check_only -output_drc $::env(ECO_DRC)
    set channel [open $::env(ECO_DRC)]
    set left [llength [lsearch -all [split [read $channel] \n] {violation type:*}]]
    close $channel
    if {$left > 0} {
      error "eco: $left routing violations left, see $::env(ECO_DRC)"
    }
    write_def $::env(ECO_OUT)
  }
  database {
    set block [ord::get_db_block]
    set channel [open $::env(ECO_DONT_TOUCH)]
    set marked 0
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line kind name
      set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
      if {$object eq "NULL"} {
        error "eco: no $kind $name for dont_touch"
      }
      $object setDoNotTouch 1
      incr marked
    }
    close $channel
    utl::info FLW 964 "eco: dont_touch on $marked instances and nets"
    write_db $::env(ECO_OUT)
  }
  default {
    error "eco: unknown step $::env(ECO_STEP)"
  }
}
