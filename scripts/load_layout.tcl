set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LAYOUT_CORNER)

# technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

# timing views of the corner
# The memories have one typical view, which every corner reads; the constraints derate it.
foreach flavour {LVT SLVT RVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(LAYOUT_DEF)

# parasitics: the flow's SPEF, an extraction of the routed wires, or an estimate from placement
switch $::env(LAYOUT_PARASITICS) {
  spef {
    read_spef $::env(LAYOUT_SPEF)
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(LAYOUT_WORK)/extracted.spef
    read_spef $::env(LAYOUT_WORK)/extracted.spef
  }
  placement {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  default {
    error "unknown parasitics source $::env(LAYOUT_PARASITICS)"
  }
}

# A clock port that drives its registers directly has no tree yet. With a tree, the constraints
# take the port budgets from the mean clock arrival, which needs the parasitics read first.
set clock_tree_built 1
foreach port {clk hclk} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 64} {
    set clock_tree_built 0
  }
}
puts "layout: clock tree [expr {$clock_tree_built ? "built" : "not built"}], parasitics $::env(LAYOUT_PARASITICS)"
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
