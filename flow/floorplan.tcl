set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [format %.3f [expr {$origin + $steps * $step}]]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The pins of a memory lie on M4 at its west or east edge, so its origin must put every pin
# on an M4 track as well as on a row boundary. The nearest such origin in the given direction
# is found from the master's first signal pin and the M4 track grid.
proc on_tracks {inst y direction} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set track_origin [lindex $tracks 0]
  set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set pin_centre ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set row [lindex [$block getRows] 0]
  set row_origin [lindex [$row getOrigin] 1]
  set row_height [[$row getSite] getHeight]
  set steps [expr {($y * $dbu - $row_origin) / $row_height}]
  set steps [expr {$direction eq "up" ? int(ceil($steps - 1e-6)) : int(floor($steps + 1e-6))}]
  for {set tries 0} {$tries < 64} {incr tries} {
    set origin [expr {$row_origin + $steps * $row_height}]
    if {($origin + $pin_centre - $track_origin) % $track_step == 0} {
      return [expr {double($origin) / $dbu}]
    }
    incr steps [expr {$direction eq "up" ? 1 : -1}]
  }
  utl::error FLW 904 "no track-aligned row for [$inst getName]"
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# frame banks
# Two groups of 2 rows x 4 columns, west and east of the centre column, with each pin edge
# facing the centre. Every bank keeps a channel beside its pin edge for its wrapper logic and
# the hold buffers of its inputs, and the two bank rows leave the pass-through corridor
# between them at mid-height.
# Banks go in index order from west to east in both groups, so that banks b and b+8 (the
# last rotator stage) are always one group width apart, and b and b+4 one row apart.
set banks [macros_of $block fakeram_256x128]
if {[llength $banks] != 16} {
  utl::error FLW 901 "expected 16 frame banks, found [llength $banks]"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set channel $::env(BANK_CHANNEL)
set corridor $::env(CORRIDOR_HEIGHT)
set pitch [snap [expr {$core_left + $bank_width + $channel}] $core_left $site_width up]
set pitch [expr {$pitch - $core_left}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set lower_y [on_tracks [lindex $banks 0] [expr {$middle - $corridor / 2.0 - $bank_height}] down]
set upper_y [on_tracks [lindex $banks 0] [expr {$lower_y + $bank_height + $corridor}] up]
set east_edge [snap [expr {$core_right - $bank_width}] $core_left $site_width down]

foreach inst $banks {
  if {![regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 902 "no bank index in [$inst getName]"
  }
  set column [expr {$index % 4}]
  set y [expr {($index % 8) < 4 ? $upper_y : $lower_y}]
  if {$index < 8} {
    set x [expr {$core_left + $column * $pitch}]
    put_macro $inst $x $y MY
  } else {
    set x [expr {$east_edge - (3 - $column) * $pitch}]
    put_macro $inst $x $y R0
  }
}

# template bank and period buffers
# At the north edge of the centre column, on its axis: the row buffer with its pins east, the
# template bank with its pins west across a shared channel, then the column buffer facing the
# template bank's back.
set template [lindex [macros_of $block fakeram7_128x64] 0]
set buffers [macros_of $block fakeram7_256x32]
set row_buffer ""
set column_buffer ""
foreach inst $buffers {
  if {[string match *pbuf_row* [$inst getName]]} {
    set row_buffer $inst
  } elseif {[string match *pbuf_col* [$inst getName]]} {
    set column_buffer $inst
  }
}
if {$template eq "" || $row_buffer eq "" || $column_buffer eq ""} {
  utl::error FLW 903 "template bank or period buffers not found"
}
lassign [macro_size $template] template_width template_height
lassign [macro_size $row_buffer] buffer_width buffer_height
set cluster_width [expr {2 * $buffer_width + $template_width + 3 * $channel}]
set axis [expr {($core_left + $core_right) / 2.0}]
set x [snap [expr {$axis - $cluster_width / 2.0}] $core_left $site_width down]
put_macro $row_buffer $x [on_tracks $row_buffer [expr {$core_top - $buffer_height}] down] MY
set x [snap [expr {$x + $buffer_width + 2 * $channel}] $core_left $site_width up]
put_macro $template $x [on_tracks $template [expr {$core_top - $template_height}] down] R0
set x [snap [expr {$x + $template_width + $channel}] $core_left $site_width up]
put_macro $column_buffer $x [on_tracks $column_buffer [expr {$core_top - $buffer_height}] down] R0

foreach inst [concat $banks $template $buffers] {
  set box [$inst getBBox]
  puts [format "macro %-28s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
