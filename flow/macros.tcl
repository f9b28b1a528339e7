# SRAM placement

# Group by channel (the first number in the instance path) and word (even or odd).
# Channels 0 and 1 take the near (left) leg and 2 and 3 the far leg, the lower of each pair in the lower row.
# The even SRAM sits in the inner column, toward the central channel and the output port.
# Both rows face the read port (dout1, clk1) into the channel between them, so the orientations follow
# from the edge that the LEF gives those pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set site 0.46
set edge_gap 40.0
set macro_gap 60.0

# Top edges sit at a set offset above a multiple of 6.9 um, the global routing cell. With the read
# pins on top (R0) 0.8 um routes; 1.5 um left no vertical track over the dout1 pins. With the write
# pins on top (MX) 0.8 um overflowed over din0, and 1.74 um, the distance of the lower row's bottom
# edge below its line, routes.
proc sram_row_bottom {lowest height offset} {
  set top [expr {6.9 * ceil(($lowest + $height - $offset) / 6.9) + $offset}]
  return [expr {round(($top - $height) * 1000) / 1000.0}]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} { lappend srams $inst }
}
if {[llength $srams] != 8} {
  utl::error FLW 901 "macros: found [llength $srams] SRAMs, expected 8"
}

set master [[lindex $srams 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Tell whether a pin of the master lies on its top or bottom edge.
proc pin_edge {master pin} {
  set box [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
  if {[$box yMax] >= [$master getHeight] - 10} { return top }
  if {[$box yMin] <= 10} { return bottom }
  return side
}

# orientations from the read port's edge
set read_edges [lsort -unique [list [pin_edge $master "dout1\[0\]"] [pin_edge $master "dout1\[31\]"] [pin_edge $master clk1]]]
switch $read_edges {
  top { set lower_orientation R0; set upper_orientation MX }
  bottom { set lower_orientation MX; set upper_orientation R0 }
  default { utl::error FLW 904 "macros: the read port of [$master getName] lies on $read_edges" }
}
puts "macros: read port on the $read_edges edge, lower row $lower_orientation, upper row $upper_orientation"

# columns, snapped to the site grid away from the edges
set near_outer [expr {$core_left + $site * ceil($edge_gap / $site)}]
set near_inner [expr {$core_left + $site * ceil(($near_outer - $core_left + $width + $macro_gap) / $site)}]
set far_outer [expr {$core_left + $site * floor(($core_right - $edge_gap - $width - $core_left) / $site)}]
set far_inner [expr {$core_left + $site * floor(($far_outer - $macro_gap - $width - $core_left) / $site)}]

# rows
set top_offset [dict create R0 0.8 MX 1.74]
set lower_row [sram_row_bottom [expr {$core_bottom + $edge_gap}] $height [dict get $top_offset $lower_orientation]]
set upper_row [sram_row_bottom [expr {$lower_row + $height + $macro_gap}] $height [dict get $top_offset $upper_orientation]]

set taken {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {^[^/]*?([0-3])/} $name -> channel] || ![regexp {(even|odd)} $name -> word]} {
    utl::error FLW 902 "macros: cannot tell channel and word of $name"
  }
  set slot "$channel $word"
  if {$slot in $taken} { utl::error FLW 903 "macros: two SRAMs for channel $channel, $word words" }
  lappend taken $slot

  set leg [expr {$channel / 2}]
  set upper [expr {$channel % 2}]
  if {$leg == 0} {
    set x [expr {$word eq "even" ? $near_inner : $near_outer}]
  } else {
    set x [expr {$word eq "even" ? $far_inner : $far_outer}]
  }
  set y [expr {$upper ? $upper_row : $lower_row}]
  set orientation [expr {$upper ? $upper_orientation : $lower_orientation}]

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macros: $name channel $channel $word at ($x, $y) $orientation"
}

# Keep global placement out of the channels between the SRAMs of a group, whose mouths the SRAM pins crowd.
set row_top [expr {$upper_row + $height}]
foreach {left_column right_column} [list $near_outer $near_inner $far_inner $far_outer] {
  create_blockage -region [list [expr {$left_column + $width}] $lower_row $right_column $row_top] -soft
  create_blockage -region [list $left_column [expr {$lower_row + $height}] [expr {$right_column + $width}] $upper_row] -soft
}

# Screen the decoder band under the rx edge, so that its cones spread over the band instead of crowding the pins.
# Global placement and legalization both read a partial blockage (-max_density) as a full one, so the screen
# is a soft blockage over every other row: global placement sees half of the band, legalization all of it.
# The inner corner of the notch is the core vertex that lies on neither side of the bounding box. An outline
# whose band is too low for the screen sets DECODER_SCREEN to 0.
if {!$::env(DECODER_SCREEN)} {
  puts "macros: no density screen over the decoder band"
  return
}
foreach {x y} $::env(CORE_AREA) {
  if {$x > $core_left && $x < $core_right && $y > $core_bottom && $y < [$core yMax] / double($dbu)} {
    set notch_x $x
    set notch_y $y
  }
}
set row_height 2.72
set stripe [expr {$core_bottom + $row_height * ceil(($row_top + $edge_gap - $core_bottom) / $row_height)}]
while {$stripe + $row_height <= $notch_y} {
  create_blockage -region [list $notch_x $stripe $core_right [expr {$stripe + $row_height}]] -soft
  set stripe [expr {$stripe + 2 * $row_height}]
}
