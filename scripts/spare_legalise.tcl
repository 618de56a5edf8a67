# Legalisation of one global placement, as the flow's detailed placement step makes it
# Run by the flow's make ('run' target), so that the libraries of the flow's corners (the
# legaliser reads timing), its settings and the parasitics file are those of the flow. Reads
# LEGALISE_INPUT (a database right after global placement), legalises it with the commands of the
# flow's detailed placement step (detailed_placement, improve_placement, optimize_mirroring) and
# writes the legal database LEGALISE_OUTPUT, its DEF LEGALISE_DEF, and LEGALISE_POSITIONS:
#   cell  instance master status, x y after global placement, x y after legalisation (lower left
#         corners, um), for each standard cell that is neither a spare cell (LEGALISE_SPARE_PREFIX)
#         nor fixed before legalisation
#   spare instance x_min y_min x_max y_max
# The flow's step ends with its own hook, which moves the last cells of the outputs to their pins;
# that move is not legalisation and is left out here.
source [file dirname [info script]]/spare_load.tcl
require_settings spare_legalise {LEGALISE_INPUT LEGALISE_OUTPUT LEGALISE_DEF LEGALISE_POSITIONS LEGALISE_SDC
  LEGALISE_SPARE_PREFIX} {LEGALISE_INPUT LEGALISE_SDC}
# the design as the flow's step loads it, with the constraints that it reads (LEGALISE_SDC)
load_placed $::env(LEGALISE_INPUT) $::env(LEGALISE_SDC)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set prefix $::env(LEGALISE_SPARE_PREFIX)

# cells that the legaliser may move, with their places after global placement
set movable {}
set before [dict create]
set spares {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    lappend spares $inst
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  lappend movable $inst
  dict set before [$inst getName] [concat [$inst getPlacementStatus] [$inst getLocation]]
}
if {[llength $movable] == 0} {
  error "spare_legalise: no movable standard cell in $::env(LEGALISE_INPUT)"
}

# the commands of the flow's detailed placement step
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
if {$::env(ENABLE_DPO)} {
  if {[env_var_exists_and_non_empty DPO_MAX_DISPLACEMENT]} {
    improve_placement -max_displacement $::env(DPO_MAX_DISPLACEMENT)
  } else {
    improve_placement
  }
}
optimize_mirroring
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "spare_legalise: placement violations after legalisation: $violations"
}

set out [open $::env(LEGALISE_POSITIONS) w]
foreach inst $movable {
  lassign [dict get $before [$inst getName]] status x y
  lassign [$inst getLocation] new_x new_y
  puts $out [join [list cell [$inst getName] [[$inst getMaster] getName] $status \
    [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] \
    [format %.3f [expr {$new_x / $dbu}]] [format %.3f [expr {$new_y / $dbu}]]] \t]
}
foreach inst $spares {
  set box [$inst getBBox]
  puts $out [join [list spare [$inst getName] [format %.3f [expr {[$box xMin] / $dbu}]] \
    [format %.3f [expr {[$box yMin] / $dbu}]] [format %.3f [expr {[$box xMax] / $dbu}]] \
    [format %.3f [expr {[$box yMax] / $dbu}]]] \t]
}
close $out

write_db $::env(LEGALISE_OUTPUT)
write_def $::env(LEGALISE_DEF)
puts "spare_legalise: [llength $movable] movable cells and [llength $spares] spare cells written"
