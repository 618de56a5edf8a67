source $::env(FLOW_SCRIPTS)/netlist.tcl

# last cells of the outputs at their pins
# The block's timing model ends each output arc at the last cell, so the wire from that cell
# to its pin is left out of the model. The last cell of every other output, a port buffer or a
# gate that drives the port alone, goes next to its pin, which keeps that wire short, and the
# detailed placement then legalizes it. They are then fixed in place, since the later repairs
# moved some of them 30 um back towards their drivers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pinned {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [string match {pt_out*} [$bterm getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [is_flop [$driver getInst]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [$driver getInst]
  set box [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  lappend pinned $inst
}
detailed_placement
foreach inst $pinned {
  $inst setPlacementStatus FIRM
}
utl::info FLW 943 "outputs: [llength $pinned] last cells placed at their pins"
