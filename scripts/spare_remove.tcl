# Copy of a layout database without some or all of its spare cells
# Reads SPARE_INPUT and removes every instance whose name matches one of the patterns of
# SPARE_MATCH (by default every name that starts with SPARE_PREFIX) and none of those of
# SPARE_KEEP (by default none), with the nets that only removed cells connect (the tie nets of the
# islands), and writes SPARE_OUTPUT. Every other instance keeps its place and status. With
# SPARE_BLOCKAGES set to 1, a hard placement blockage takes the box of each removed cell, so that
# the rows stay as full as with the cells. It fails when nothing is removed, when a removed name is
# not a spare cell, or when a net of the removed cells reaches a port or a cell that is no spare.
foreach name {SPARE_INPUT SPARE_OUTPUT SPARE_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_remove: $name is not set"
  }
}
if {![file isfile $::env(SPARE_INPUT)]} {
  error "spare_remove: no file $::env(SPARE_INPUT)"
}
set prefix $::env(SPARE_PREFIX)
set match [expr {[info exists ::env(SPARE_MATCH)] && $::env(SPARE_MATCH) ne "" ? $::env(SPARE_MATCH) : "${prefix}*"}]
proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set keep [expr {[info exists ::env(SPARE_KEEP)] ? $::env(SPARE_KEEP) : ""}]
proc to_remove {name} {
  expr {[matches $::match $name] && ![matches $::keep $name]}
}
set blockages [expr {[info exists ::env(SPARE_BLOCKAGES)] && $::env(SPARE_BLOCKAGES) eq "1"}]
read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]

set removed {}
set nets [dict create]
foreach inst [$block getInsts] {
  if {![to_remove [$inst getName]]} {
    continue
  }
  if {![string match ${prefix}* [$inst getName]]} {
    error "spare_remove: [$inst getName] is to be removed but is no spare cell"
  }
  lappend removed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
if {[llength $removed] == 0} {
  error "spare_remove: no instance to remove (SPARE_MATCH '$match', SPARE_KEEP '$keep') in $::env(SPARE_INPUT)"
}

# A net of the removed cells must be the spares' own. It goes with them unless a spare that
# stays is on it.
set gone [dict create]
dict for {name net} $nets {
  if {[llength [$net getBTerms]] > 0} {
    error "spare_remove: net $name of the spare cells reaches a port"
  }
  set kept 0
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getName]
    if {![string match ${prefix}* $other]} {
      error "spare_remove: net $name of the spare cells reaches $other"
    }
    if {![to_remove $other]} {
      set kept 1
    }
  }
  if {!$kept} {
    dict set gone $name $net
  }
}

# The islands' gates and tie nets are dont_touch, which the removal lifts first.
dict for {name net} $nets {
  $net setDoNotTouch 0
}
set boxes 0
foreach inst $removed {
  if {$blockages} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr boxes
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
dict for {name net} $gone {
  odb::dbNet_destroy $net
}
dict for {name net} $nets {
  if {![dict exists $gone $name]} {
    $net setDoNotTouch 1
  }
}
write_db $::env(SPARE_OUTPUT)
puts [format "spare_remove: %d cells matching %d pattern(s) and %d nets removed, %d blockages in their\
  place, %d instances left" \
  [llength $removed] [llength $match] [dict size $gone] $boxes [llength [$block getInsts]]]
