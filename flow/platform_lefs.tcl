# the technology, the standard cells of each threshold voltage and the memories of the platform
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
