# islands of spare cells (plan, section Spare cells)
# The tree step's hook (flow/cts_repair.tcl) runs this after the tree, its timing repair and the
# detailed placement, and before global routing. The islands go into row space that no cell takes,
# so no placed cell moves, and neither the tree builder nor the legaliser sees them: with the
# islands in the rows at the tree step, the tree builder built a larger tree, and the legaliser
# moved the cells off them (runs, spare cells, sections Clock tree of release 1.2 against 1.1 and
# Legaliser displacement around the islands). The scan chains, stitched after global placement,
# and the tree come before the islands, so no spare joins a chain or a tree; the stitch still
# leaves spares out by name.
# The legalised rows leave their free space in many short stretches. Where an island does not
# fit packed within SPARE_PACK of its grid point, its cells go one by one into the stretches
# nearest the point, since a packed island moved farther away fails the plan's distance bar
# (section Spare cells, Distance).
source $::env(FLOW_SCRIPTS)/netlist.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set ::spare_search [expr {round($::env(SPARE_SEARCH) * $dbu)}]
set ::spare_pack [expr {round($::env(SPARE_PACK) * $dbu)}]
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

# rows
# Rows of one height stand on one pitch from the lowest; a row that a memory cuts has several
# spans, kept in order of x.
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_spans [dict create]
set ::spare_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set ::spare_orients [$box yMin] [$row getOrient]
}
set ::spare_row_bottoms [lsort -integer [dict keys $::spare_spans]]
set ::spare_row_base [lindex $::spare_row_bottoms 0]
foreach y $::spare_row_bottoms {
  if {($y - $::spare_row_base) % $::spare_row_height != 0} {
    utl::error FLW 977 "spare cells: row at y $y is off the row pitch"
  }
  dict set ::spare_spans $y [lsort -integer -index 0 [dict get $::spare_spans $y]]
}

# blocked stretches of each row, in two records
# fixed: what no island may take, a tap cell, a fixed cell, a memory, an exclusive region, a
#   region of SPARE_KEEP_OUT or a hard blockage. It decides, as the plan states, whether a grid
#   point has an island: one with no place free of these within SPARE_SEARCH has none.
# taken: the same and every other placed cell. It decides where the island stands.
# The free intervals of a row are kept until a box is added to it.
array set ::spare_blocked {}
array set ::spare_free {}
proc block_box {records xmin ymin xmax ymax} {
  set first [expr {max(0, ($ymin - $::spare_row_base) / $::spare_row_height)}]
  set last [expr {($ymax - 1 - $::spare_row_base) / $::spare_row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$::spare_row_base + $index * $::spare_row_height}]
    if {![dict exists $::spare_spans $y]} {
      continue
    }
    foreach record $records {
      lappend ::spare_blocked($record,$y) [list $xmin $xmax]
      unset -nocomplain ::spare_free($record,$y)
    }
  }
}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status eq "NONE" || $status eq "UNPLACED"} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match TAPCELL* [$master getName]] || $status in {FIRM LOCKED COVER} || [$master getType] eq "BLOCK"} {
    block_box {fixed taken} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    block_box taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE" && [lsearch -exact $::env(SPARE_KEEP_OUT) [$region getName]] < 0} {
    continue
  }
  foreach box [$region getBoundaries] {
    block_box {fixed taken} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && ($density == 0.0 || $density >= 100.0)} {
    set box [$blockage getBBox]
    block_box {fixed taken} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# free intervals of one row in one record: its spans less its blocked stretches, in order of x
proc free_intervals {record y} {
  if {[info exists ::spare_free($record,$y)]} {
    return $::spare_free($record,$y)
  }
  set free {}
  set cuts [lsort -integer -index 0 [expr {[info exists ::spare_blocked($record,$y)] ? $::spare_blocked($record,$y) : {}}]]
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
  set ::spare_free($record,$y) $free
  return $free
}

# intervals common to two lists of intervals, each in order of x and without overlap
proc common_intervals {first second} {
  set common {}
  set i 0
  set j 0
  while {$i < [llength $first] && $j < [llength $second]} {
    lassign [lindex $first $i] a_start a_end
    lassign [lindex $second $j] b_start b_end
    set start [expr {max($a_start, $b_start)}]
    set end [expr {min($a_end, $b_end)}]
    if {$start < $end} {
      lappend common [list $start $end]
    }
    if {$a_end < $b_end} {
      incr i
    } else {
      incr j
    }
  }
  return $common
}

# island origin nearest a grid point, in one record and within a distance
# The origin lies on a row and a site, and the island's rows must all be free over its width.
# The cost is the Manhattan distance from the grid point to the island's centre. The result is
# the origin and its cost, or nothing where no place lies within the distance.
proc nearest_origin {record x y island_rows island_width limit} {
  set best ""
  set best_cost ""
  set half [expr {$island_rows * $::spare_row_height / 2}]
  set first [expr {max(0, ($y - $limit - $half - $::spare_row_base) / $::spare_row_height)}]
  set last [expr {($y + $limit - $half - $::spare_row_base) / $::spare_row_height + 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set bottom [expr {$::spare_row_base + $index * $::spare_row_height}]
    set centre_y [expr {$bottom + $half}]
    if {![dict exists $::spare_spans $bottom] || abs($centre_y - $y) > $limit} {
      continue
    }
    set free ""
    for {set row 0} {$row < $island_rows} {incr row} {
      set row_y [expr {$bottom + $row * $::spare_row_height}]
      if {![dict exists $::spare_spans $row_y]} {
        set free {}
        break
      }
      set intervals [free_intervals $record $row_y]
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
      if {$cost <= $limit && ($best_cost eq "" || $cost < $best_cost)} {
        set best [list $left $bottom $cost]
        set best_cost $cost
      }
    }
  }
  return $best
}

# whether a grid point has an island: a shape has a place free of fixed objects within
# SPARE_SEARCH
proc has_island {shapes x y} {
  foreach shape $shapes {
    lassign $shape island_rows island_width
    if {[nearest_origin fixed $x $y $island_rows $island_width $::spare_search] ne ""} {
      return 1
    }
  }
  return 0
}

# packed place of an island: the first shape with free row space within SPARE_PACK of the grid
# point, as the shape and its origin with cost, or nothing
proc packed_place {shapes x y} {
  foreach shape $shapes {
    lassign $shape island_rows island_width
    set origin [nearest_origin taken $x $y $island_rows $island_width $::spare_pack]
    if {$origin ne ""} {
      return [list $shape $origin]
    }
  }
  return ""
}

# free place of one cell nearest a grid point, as its origin with cost
# The search starts within two rows and doubles until it finds one.
proc nearest_place {x y width} {
  set limit [expr {2 * $::spare_row_height}]
  while 1 {
    set origin [nearest_origin taken $x $y 1 $width $limit]
    if {$origin ne ""} {
      return $origin
    }
    if {$limit >= $::spare_reach} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      utl::error FLW 978 [format "spare cells: no free row space for a cell at the grid point at %.3f %.3f um" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set limit [expr {min(2 * $limit, $::spare_reach)}]
  }
}

# one spare cell, in its row and with the row's orientation, fixed, and its row space taken
proc spare_cell {name master left bottom} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient [dict get $::spare_orients $bottom]
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  block_box {fixed taken} $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + [$master getHeight]}]
  return $inst
}

# grid
# The grid is centred on the core, so that one column and one row of islands run through the
# middle of the centre column and along the pass-through corridor. It reaches to within half a
# pitch of each core edge, and a point beyond the edge moves onto it.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set columns [expr {int(ceil(double($centre_x - [$core xMin]) / $pitch - 0.5))}]
set lines [expr {int(ceil(double($centre_y - [$core yMin]) / $pitch - 0.5))}]
# The widest search spans the core.
set ::spare_reach [expr {[$core dx] + [$core dy]}]
set islands 0
set dropped 0
set shape_count [dict create]
set scattered 0
set cells 0
set largest -1
set farthest_cell 0
for {set line [expr {-$lines}]} {$line <= $lines} {incr line} {
  for {set column [expr {-$columns}]} {$column <= $columns} {incr column} {
    set x [expr {min(max($centre_x + $column * $pitch, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($centre_y + $line * $pitch, [$core yMin]), [$core yMax])}]
    if {![has_island $shapes $x $y]} {
      incr dropped
      continue
    }
    set island [format "%si%02d_%02d" $prefix [expr {$column + $columns}] [expr {$line + $lines}]]

    # cells: packed, in the slots of the shape, or one by one, widest first, each in the free
    # stretch nearest the grid point
    set placed {}
    set count [dict create]
    set packed [packed_place $shapes $x $y]
    if {$packed ne ""} {
      lassign $packed shape origin
      lassign $shape island_rows island_width slots
      lassign $origin left bottom
      dict incr shape_count $island_rows
    } else {
      set slots [lmap {master width} $order {list $master}]
      incr scattered
    }
    foreach slot $slots {
      lassign $slot master row offset
      if {$packed ne ""} {
        set cell_left [expr {$left + $offset}]
        set cell_bottom [expr {$bottom + $row * $::spare_row_height}]
      } else {
        lassign [nearest_place $x $y [$master getWidth]] cell_left cell_bottom
      }
      set kind [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
      set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
      dict set count $kind [expr {$index + 1}]
      lappend placed [spare_cell ${island}_${kind}_$index $master $cell_left $cell_bottom]
    }
    incr cells [llength $placed]

    # distance from the grid point to the centre of the island's box, and to its farthest cell
    set xs {}
    set ys {}
    foreach inst $placed {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      set farthest_cell [expr {max($farthest_cell,
        abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
    }
    set displacement [expr {abs(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - $x)
      + abs(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - $y)}]
    if {$displacement > $largest} {
      set largest $displacement
      set largest_island $island
    }

    # supplies, and the inputs on tie nets
    # Every spare is held from the later repairs and resizing. The tree is built by now, so the
    # flip-flops, which the tree builder would stop at if held, are held too. A tied clock makes
    # them no clock sink.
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
      $inst setDoNotTouch 1
    }
    incr islands
  }
}
global_connect
utl::info FLW 975 [format "spare cells: %d islands of %d cells (%d ties), pitch %.1f um, %d grid points dropped" \
  $islands [llength $masters] $ties [expr {double($pitch) / $dbu}] $dropped]
foreach shape $shapes {
  lassign $shape island_rows island_width
  utl::info FLW 976 [format "spare cells: %d islands packed in %d rows, %.3f x %.3f um" \
    [expr {[dict exists $shape_count $island_rows] ? [dict get $shape_count $island_rows] : 0}] $island_rows \
    [expr {double($island_width) / $dbu}] [expr {double($island_rows * $::spare_row_height) / $dbu}]]
}
utl::info FLW 979 [format "spare cells: %d islands with no packed place within %.1f um, their cells placed one by one" \
  $scattered [expr {double($::spare_pack) / $dbu}]]
if {$islands > 0} {
  utl::info FLW 980 [format "spare cells: largest distance from a grid point to its island's centre %.3f um (%s), to a spare cell %.3f um" \
    [expr {double($largest) / $dbu}] $largest_island [expr {double($farthest_cell) / $dbu}]]
}
