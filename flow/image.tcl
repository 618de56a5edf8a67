set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# With IMAGE_ONLY set, the picture shows the macros and the cells whose names match it, such as
# the spare cells, since the viewer highlights only in its window. The other cells are taken out
# in this session alone.
if {[info exists ::env(IMAGE_ONLY)] && $::env(IMAGE_ONLY) ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock] && ![string match $::env(IMAGE_ONLY) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# cells and macros without the grid and the signal wires
save_image -width 1200 -display_option {Misc/Detailed\ view true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE_PNG)
