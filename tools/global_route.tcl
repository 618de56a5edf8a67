source $::env(FLOW_SCRIPTS)/global_route.tcl

# pass-through bus on the corridor's layers
# Each bus net keeps to M4-M6, so that the horizontal run stays on M6 and M4 and crosses the
# centre column in the corridor. Left to all layers, part of it went to M2, and the worst
# setup slack at global route fell from -4.7 to -29.0 ps.
set bus_nets [pass_through_nets]
set_net_routing -layers M4-M6 [get_nets $bus_nets]
utl::info FLW 941 "pass-through bus: [llength $bus_nets] nets kept to M4-M6"
