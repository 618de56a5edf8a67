source [file dirname [info script]]/platform_lefs.tcl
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

# With IMAGE_NETS set (a file of net names, one a line), the picture shows the wires of those
# nets alone over the cells, such as the nets of a metal-only change; the wires of the other nets
# are taken out in this session alone. IMAGE_AREA (x1 y1 x2 y2 in um) draws a part of the die.
set show_signal false
if {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) ne ""} {
  set channel [open $::env(IMAGE_NETS)]
  set shown [dict create]
  foreach name [split [string trim [read $channel]] \n] {
    dict set shown $name 1
  }
  close $channel
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $shown [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set show_signal true
}
set area {}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area [list -area $::env(IMAGE_AREA)]
}

# cells and macros without the grid, and without signal wires unless IMAGE_NETS names some
save_image -width 1200 {*}$area -display_option {Misc/Detailed\ view true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $show_signal] \
  -display_option {Nets/Clock false} \
  $::env(IMAGE_PNG)
