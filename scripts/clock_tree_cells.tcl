# Cells of the clock trees of a layout database, one line each, for make clock-tree-cells
# Reads TREE_DATABASE and writes TREE_OUT, tab-separated:
#   cell   name master x y level tree owner loads sinks span_um hpwl_um load_x load_y
#   island name x_min y_min x_max y_max
#   gate   name x y
# Positions are centres in microns. A cell is one that the tree builder made (its name starts with
# clkbuf_); its tree is the net that the tree builder was given, the output of its owner, the
# first instance above it that is neither a tree cell nor a pad buffer of the balancing step
# (clk_pad*), such as a clock gate or a branch buffer, or the port hclk; its level counts from 1
# at the tree's root, its
# loads are the input pins on its output net and its sinks the loads that are not tree cells.
# span_um is the half perimeter of the box of the output net's pins, hpwl_um the same with the
# cell's own pin, and load_x, load_y the centre of the loads. Islands are found by the prefix
# TREE_SPARE_PREFIX; a database without spare cells has no island lines.
foreach name {TREE_DATABASE TREE_OUT TREE_SPARE_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_tree_cells: $name is not set"
  }
}
if {![file isfile $::env(TREE_DATABASE)]} {
  error "clock_tree_cells: no file $::env(TREE_DATABASE)"
}
read_db $::env(TREE_DATABASE)
source [file dirname [info script]]/../flow/netlist.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set prefix $::env(TREE_SPARE_PREFIX)

proc tree_made {inst} {
  string match clkbuf_* [$inst getName]
}

proc pad {inst} {
  string match clk_pad* [$inst getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the tree's net, its owner and the cell's level, from the first driver above it that is neither a
# tree cell nor a pad buffer
proc tree_of {inst} {
  set level 1
  while 1 {
    set net [lindex [input_nets $inst] 0]
    if {$net eq ""} {
      error "clock_tree_cells: tree cell [$inst getName] has no input net"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] == 0} {
        error "clock_tree_cells: net [$net getName] above [$inst getName] has no driver"
      }
      return [list [$net getName] [[lindex [$net getBTerms] 0] getName] $level]
    }
    set driver [$driver getInst]
    if {[pad $driver]} {
      set inst $driver
      continue
    }
    if {![tree_made $driver]} {
      return [list [$net getName] [$driver getName] $level]
    }
    set inst $driver
    incr level
  }
}

set out [open $::env(TREE_OUT) w]
set cells 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    puts $out [join [list island [$inst getName] [format %.3f [expr {[$box xMin] / $dbu}]] \
      [format %.3f [expr {[$box yMin] / $dbu}]] [format %.3f [expr {[$box xMax] / $dbu}]] \
      [format %.3f [expr {[$box yMax] / $dbu}]]] \t]
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    puts $out [join [list gate [$inst getName] [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]] \t]
    continue
  }
  if {![tree_made $inst]} {
    continue
  }
  set output [output_of $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    error "clock_tree_cells: tree cell [$inst getName] drives no net"
  }
  lassign [tree_of $inst] tree owner level
  lassign [centre $inst] x y
  set loads 0
  set sinks 0
  set sum_x 0.0
  set sum_y 0.0
  set xs [list $x]
  set ys [list $y]
  set load_xs {}
  set load_ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre [$iterm getInst]] load_x load_y
    lappend load_xs $load_x
    lappend load_ys $load_y
    incr loads
    if {![tree_made [$iterm getInst]]} {
      incr sinks
    }
  }
  if {$loads == 0} {
    error "clock_tree_cells: tree cell [$inst getName] has no load"
  }
  set span [expr {([tcl::mathfunc::max {*}$load_xs] - [tcl::mathfunc::min {*}$load_xs]
    + [tcl::mathfunc::max {*}$load_ys] - [tcl::mathfunc::min {*}$load_ys]) / $dbu}]
  lappend load_xs $x
  lappend load_ys $y
  set hpwl [expr {([tcl::mathfunc::max {*}$load_xs] - [tcl::mathfunc::min {*}$load_xs]
    + [tcl::mathfunc::max {*}$load_ys] - [tcl::mathfunc::min {*}$load_ys]) / $dbu}]
  set mean_x [expr {([tcl::mathop::+ {*}[lrange $load_xs 0 end-1]]) / $loads / $dbu}]
  set mean_y [expr {([tcl::mathop::+ {*}[lrange $load_ys 0 end-1]]) / $loads / $dbu}]
  puts $out [join [list cell [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {$x / $dbu}]] \
    [format %.3f [expr {$y / $dbu}]] $level $tree $owner $loads $sinks [format %.3f $span] [format %.3f $hpwl] \
    [format %.3f $mean_x] [format %.3f $mean_y]] \t]
  incr cells
}
close $out
if {$cells == 0} {
  error "clock_tree_cells: no cell of the tree builder in $::env(TREE_DATABASE)"
}
puts "clock_tree_cells: $cells tree cells written to $::env(TREE_OUT)"
