source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/netlist.tcl

# The router writes its congestion reports only where it finds congestion, so the reports of
# an earlier run go, and an empty main report stands for none.
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
close [open $::env(REPORTS_DIR)/congestion.rpt w]

# horizontal capacity
# The bus runs straight along the corridor on M4 and M6 with few vias, and the die's routing is
# far from full elsewhere, so these two layers keep a smaller reserve than the others.
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer $::env(BUS_LAYER_ADJUSTMENT)
}
