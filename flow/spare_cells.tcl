set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set ::spare_search [expr {round($::env(SPARE_SEARCH) * $dbu)}]
set tie_fanout $::env(SPARE_TIE_FANOUT)

# island masters
# The list names each spare once. The input ties are added to it, one for every
# SPARE_TIE_FANOUT inputs.
set masters {}
set inputs 0
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "spare cells: no master $name"
  }
  lappend masters $master
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
for {set tie 0} {$tie < $ties} {incr tie} {
  lappend masters $tie_master
}

# island shapes
# Each master goes to the row of the island that is shortest so far, widest masters first, so
# that the rows come out nearly equal in length. The first shape is the usual one, and the others
# serve where it does not fit, such as the channels between the frame banks.
set order [lsort -integer -decreasing -stride 2 -index 1 \
  [concat {*}[lmap master $masters {list $master [$master getWidth]}]]]
set shapes {}
foreach island_rows $::env(SPARE_ROWS) {
  set row_width [lrepeat $island_rows 0]
  set slots {}
  foreach {master width} $order {
    set shortest 0
    for {set row 1} {$row < $island_rows} {incr row} {
      if {[lindex $row_width $row] < [lindex $row_width $shortest]} {
        set shortest $row
      }
    }
    lappend slots [list $master $shortest [lindex $row_width $shortest]]
    lset row_width $shortest [expr {[lindex $row_width $shortest] + $width}]
  }
  lappend shapes [list $island_rows [tcl::mathfunc::max {*}$row_width] $slots]
}

# free stretches of each row
# A row's stretch is blocked where a tap cell, a fixed cell, an exclusive region, a region of
# SPARE_KEEP_OUT or a hard blockage lies.
# Global placement has left the other cells unlegalised, and the detailed placement moves them
# off the islands later.
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_spans [dict create]
set ::spare_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set ::spare_orients [$box yMin] [$row getOrient]
}
set ::spare_blocked [dict create]
proc block_box {xmin ymin xmax ymax} {
  dict for {y unused} $::spare_spans {
    if {$y < $ymax && $y + $::spare_row_height > $ymin} {
      dict lappend ::spare_blocked $y [list $xmin $xmax]
    }
  }
}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[string match TAPCELL* [[$inst getMaster] getName]] || $status eq "FIRM" || $status eq "LOCKED"
      || $status eq "COVER" || [[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE" && [lsearch -exact $::env(SPARE_KEEP_OUT) [$region getName]] < 0} {
    continue
  }
  foreach box [$region getBoundaries] {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && ($density == 0.0 || $density >= 100.0)} {
    set box [$blockage getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# free intervals of one row: its spans less its blocked stretches
proc free_intervals {y} {
  set free {}
  set cuts [lsort -integer -index 0 [expr {[dict exists $::spare_blocked $y] ? [dict get $::spare_blocked $y] : {}}]]
  foreach span [dict get $::spare_spans $y] {
    lassign $span start end
    foreach cut $cuts {
      lassign $cut cut_start cut_end
      if {$cut_end <= $start || $cut_start >= $end} {
        continue
      }
      if {$cut_start > $start} {
        lappend free [list $start $cut_start]
      }
      set start [expr {max($start, $cut_end)}]
    }
    if {$start < $end} {
      lappend free [list $start $end]
    }
  }
  return $free
}

# intervals common to two lists of intervals
proc common_intervals {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set start [expr {max([lindex $a 0], [lindex $b 0])}]
      set end [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$start < $end} {
        lappend common [list $start $end]
      }
    }
  }
  return $common
}

# island origin nearest a grid point
# The origin lies on a row and a site, and the island's rows must all be free over its width.
# The cost is the Manhattan distance from the grid point to the island's centre.
proc nearest_origin {x y island_rows island_width} {
  set best ""
  set best_cost ""
  set rows [lsort -integer [dict keys $::spare_spans]]
  foreach bottom $rows {
    set centre_y [expr {$bottom + $island_rows * $::spare_row_height / 2}]
    if {abs($centre_y - $y) > $::spare_search} {
      continue
    }
    set free ""
    for {set row 0} {$row < $island_rows} {incr row} {
      set row_y [expr {$bottom + $row * $::spare_row_height}]
      if {![dict exists $::spare_spans $row_y]} {
        set free {}
        break
      }
      set intervals [free_intervals $row_y]
      set free [expr {$row == 0 ? $intervals : [common_intervals $free $intervals]}]
    }
    foreach interval $free {
      lassign $interval start end
      if {$end - $start < $island_width} {
        continue
      }
      set left [expr {$x - $island_width / 2}]
      set left [expr {min(max($left, $start), $end - $island_width)}]
      set origin [lindex [lindex [dict get $::spare_spans $bottom] 0] 0]
      set left [expr {$origin + (($left - $origin + $::spare_site_width / 2) / $::spare_site_width) * $::spare_site_width}]
      if {$left < $start} {
        incr left $::spare_site_width
      }
      if {$left + $island_width > $end} {
        continue
      }
      set cost [expr {abs($left + $island_width / 2 - $x) + abs($centre_y - $y)}]
      if {$cost <= $::spare_search && ($best_cost eq "" || $cost < $best_cost)} {
        set best [list $left $bottom]
        set best_cost $cost
      }
    }
  }
  return $best
}

# grid
# The grid is centred on the core, so that one column and one row of islands run through the
# middle of the centre column and along the pass-through corridor. It reaches to within half a
# pitch of each core edge, and a point beyond the edge moves onto it.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set columns [expr {int(ceil(double($centre_x - [$core xMin]) / $pitch - 0.5))}]
set lines [expr {int(ceil(double($centre_y - [$core yMin]) / $pitch - 0.5))}]
set islands 0
set dropped 0
set shape_count [dict create]
set cells 0
for {set line [expr {-$lines}]} {$line <= $lines} {incr line} {
  for {set column [expr {-$columns}]} {$column <= $columns} {incr column} {
    set x [expr {min(max($centre_x + $column * $pitch, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($centre_y + $line * $pitch, [$core yMin]), [$core yMax])}]
    set origin ""
    foreach shape $shapes {
      lassign $shape island_rows island_width slots
      set origin [nearest_origin $x $y $island_rows $island_width]
      if {$origin ne ""} {
        break
      }
    }
    if {$origin eq ""} {
      incr dropped
      continue
    }
    lassign $origin left bottom
    dict incr shape_count $island_rows
    set island [format "%si%02d_%02d" $prefix [expr {$column + $columns}] [expr {$line + $lines}]]

    # cells, in their rows and with the rows' orientation
    set placed {}
    set count [dict create]
    foreach slot $slots {
      lassign $slot master row offset
      set kind [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
      set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
      dict set count $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master ${island}_${kind}_$index]
      set row_y [expr {$bottom + $row * $::spare_row_height}]
      $inst setOrient [dict get $::spare_orients $row_y]
      $inst setLocation [expr {$left + $offset}] $row_y
      $inst setPlacementStatus FIRM
      lappend placed $inst
      dict lappend ::spare_blocked $row_y [list $left [expr {$left + $island_width}]]
    }
    incr cells [llength $placed]

    # supplies, and the inputs on tie nets
    # Gates and ties are held from every repair and resizing. The flip-flops are not, because the
    # clock tree builder stops at a held flip-flop. A tied clock makes them no clock sink.
    set tie_insts {}
    set loads {}
    foreach inst $placed {
      if {[$inst getMaster] eq $tie_master} {
        lappend tie_insts $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
    set tie_index 0
    foreach tie $tie_insts {
      set net [odb::dbNet_create $block ${island}_tie$tie_index]
      [output_of $tie] connect $net
      foreach iterm [lrange $loads [expr {$tie_index * $tie_fanout}] [expr {($tie_index + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr tie_index
    }
    foreach inst $placed {
      if {![is_flop $inst]} {
        $inst setDoNotTouch 1
      }
    }
    incr islands
  }
}
global_connect
utl::info FLW 975 [format "spare cells: %d islands of %d cells (%d ties), pitch %.1f um, %d grid points dropped" \
  $islands [llength $masters] $ties [expr {double($pitch) / $dbu}] $dropped]
foreach shape $shapes {
  lassign $shape island_rows island_width
  utl::info FLW 976 [format "spare cells: %d islands of %d rows, %.3f x %.3f um" \
    [expr {[dict exists $shape_count $island_rows] ? [dict get $shape_count $island_rows] : 0}] $island_rows \
    [expr {double($island_width) / $dbu}] [expr {double($island_rows * $::spare_row_height) / $dbu}]]
}
