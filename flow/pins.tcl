set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set middle_x [expr {$die_width / 2.0}]

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc span {low high} {
  format "%.3f-%.3f" $low $high
}

# frame input, north over the centre third
# The ready output stands at the east end of the third, apart from the inputs. Among them its
# port buffer found no room next to the pin, whose row the input buffers fill, and the wire to
# the pin that the timing model leaves out cost 2.4 ps.
set frame_pins [concat [bus_bits s_axis_tdata 128] s_axis_tvalid s_axis_tlast]
set frame_end [expr {2.0 * $die_width / 3.0}]
set_io_pin_constraint -pin_names $frame_pins -group -order \
  -region top:[span [expr {$die_width / 3.0}] [expr {$frame_end - 5.0}]]
set_io_pin_constraint -pin_names s_axis_tready -region top:[span [expr {$frame_end - 3.0}] [expr {$frame_end - 1.0}]]

# pass-through bus, in line with the corridor between the bank rows
set corridor_bottom 0
set corridor_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < [$die dy] / 2} {
    set corridor_bottom [expr {max($corridor_bottom, double([$box yMax]) / $dbu)}]
  } else {
    set corridor_top [expr {min($corridor_top, double([$box yMin]) / $dbu)}]
  }
}
set corridor_span [span $corridor_bottom $corridor_top]
# The corridor holds 208 tracks of M4, so each bus takes two ordered groups, one for each
# horizontal pin layer.
foreach {bus edge} {pt_in left pt_out right} {
  set bits [bus_bits $bus 256]
  set_io_pin_constraint -pin_names [lrange $bits 0 127] -group -order -region $edge:$corridor_span
  set_io_pin_constraint -pin_names [lrange $bits 128 255] -group -order -region $edge:$corridor_span
}

# clocks and resets, at the middle of the south edge
# clk enters at the middle, where its trunk starts towards the die centre.
set_io_pin_constraint -pin_names {rst_n clk scan_en} -group -order \
  -region bottom:[span [expr {$middle_x - 1.0}] [expr {$middle_x + 1.0}]]

# result stream west of the clock, bus and fabric clock east of it
set result_pins [concat [bus_bits m_axis_tdata 64] m_axis_tvalid m_axis_tlast m_axis_tready]
set_io_pin_constraint -pin_names $result_pins -group -order \
  -region bottom:[span [expr {$middle_x - 40.0}] [expr {$middle_x - 2.0}]]
set bus_pins [concat hclk hresetn ahb_hsel [bus_bits ahb_haddr 12] [bus_bits ahb_htrans 2] \
  ahb_hwrite [bus_bits ahb_hsize 3] ahb_hready [bus_bits ahb_hwdata 32] \
  ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 32]]
set_io_pin_constraint -pin_names $bus_pins -group -order \
  -region bottom:[span [expr {$middle_x + 2.0}] [expr {$middle_x + 40.0}]]

# scan ports
# Chain k covers the k-th of 24 vertical stripes from west to east and starts and ends at the
# south edge, so its two ports sit below the middle of that stripe.
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {($chain + 0.5) * $die_width / $chains}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -group -order \
    -region bottom:[span [expr {$x - 2.0}] [expr {$x + 2.0}]]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# released pin positions
# The regions above placed the pins of release 1.0. The chip is built on those positions, so
# every later layout puts each pin back where that release's abstract has it: PIN_POSITIONS is
# the table that scripts/pin_positions.py wrote from it. The regions' own result moved with the
# netlist (the frame inputs by up to 14 um when the read registers got clock gates).
if {[info exists ::env(PIN_POSITIONS)]} {
  set table [open $::env(PIN_POSITIONS)]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign [split $line "\t"] name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 905 "pin table names $name, which the design does not have"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $table
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    utl::error FLW 906 "pin table places $placed pins, the design has $signals signal ports"
  }
  utl::info FLW 907 "pins: $placed placed from $::env(PIN_POSITIONS)"
}

# the flow's own pin step keeps these
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
