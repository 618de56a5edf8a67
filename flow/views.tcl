set platform $::env(FLOW_HOME)/platforms/asap7
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# one corner's libraries
source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $final/gonbad_adr.odb
read_spef $final/gonbad_adr.spef
set ::clock_tree_built 1

switch $::env(VIEW_KIND) {
  constraints {
    # the constraints of one mode as they apply to this layout
    set mode $::env(VIEW_MODE)
    source $::env(CONSTRAINTS_DIR)/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/gonbad_adr_$mode.sdc
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $views/gonbad_adr.lef
  }
  liberty {
    # The driving cells of the constraints would be counted into every arc of the model, so
    # the timing view is written from a copy without them.
    set input [open $::env(CONSTRAINTS_DIR)/func.sdc]
    set text [read $input]
    close $input
    set output [open $views/func_model_$corner.sdc w]
    foreach line [split $text \n] {
      if {![string match {set_driving_cell*} [string trim $line]]} {
        puts $output $line
      }
    }
    close $output
    source $views/func_model_$corner.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name gonbad_adr_$corner -cell_name gonbad_adr \
      $views/gonbad_adr_$corner.lib
  }
}
