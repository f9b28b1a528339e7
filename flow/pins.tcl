# Pin placement by edge

# Place a run of pins along one edge, one track pitch multiple apart, centred on tracks.
# Vertical edges take met3 pins, horizontal edges met2 pins; each pin reaches 1.2 um into the die.
proc place_pin_run {names edge_position start pitch direction} {
  set along $start
  foreach name $names {
    if {$direction eq "up" || $direction eq "down"} {
      set track [expr {0.34 + 0.68 * round(($along - 0.34) / 0.68)}]
      place_pin -pin_name $name -layer met3 -location [list $edge_position $track] -pin_size {1.2 0.3}
    } else {
      set track [expr {0.23 + 0.46 * round(($along - 0.23) / 0.46)}]
      place_pin -pin_name $name -layer met2 -location [list $track $edge_position] -pin_size {0.3 1.2}
    }
    set along [expr {$direction eq "down" || $direction eq "left" ? $along - $pitch : $along + $pitch}]
  }
}

# Expand bus names into their bits, lowest index first.
proc bits {args} {
  set names {}
  foreach group $args {
    lassign $group base width
    if {$width eq ""} {
      lappend names $base
    } else {
      for {set i 0} {$i < $width} {incr i} { lappend names "$base\[$i\]" }
    }
  }
  return $names
}

# outline: the die's height and the notch's inner corner, the vertex on neither side of the bounding box
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set x [expr {[$point getX] / double($dbu)}]
  set y [expr {[$point getY] / double($dbu)}]
  if {$x > 0 && $x < $die_right && $y > 0 && $y < $die_top} {
    set notch_x $x
    set notch_y $y
  }
}

# left edge: test and GPIO below the core clock, AHB-Lite above it
place_pin_run [bits test_clk scan_mode scan_en {scan_in 8} {scan_out 8}] 0.6 990.0 6.8 up
place_pin_run [bits core_clk core_rst_n] 0.6 1200.0 6.8 up
place_pin_run [bits {gpio_in 8}] 0.6 1240.0 6.8 up

# The AHB run keeps 10.88 um between pins where the edge is long enough, else the widest multiple of the 0.68 um
# track pitch that ends it 40 um under the top.
set ahb_pins [bits {ahb_haddr 12} {ahb_htrans 2} ahb_hsel ahb_hwrite {ahb_hsize 3} {ahb_hburst 3} {ahb_hprot 4} \
  ahb_hready hclk hresetn {ahb_hwdata 32} ahb_hreadyout ahb_hresp {ahb_hrdata 32}]
set ahb_start 1440.0
set ahb_pitch [expr {min(10.88, 0.68 * floor(($die_top - 40.0 - $ahb_start) / ([llength $ahb_pins] - 1) / 0.68))}]
place_pin_run $ahb_pins 0.6 $ahb_start $ahb_pitch up
puts "pins: notch corner at ($notch_x, $notch_y), AHB pins [format %.2f $ahb_pitch] um apart"

# bottom edge: AXI4-Stream under the central channel
place_pin_run [bits {m_axis_tdata 64} {m_axis_tkeep 8} m_axis_tlast m_axis_tuser {m_axis_tdest 2} m_axis_tvalid \
  m_axis_tready] 0.6 1478.0 1.84 right

# Both PHY interfaces keep their offsets from the notch's inner corner, so the PHY abuts every outline alike.
# notch, horizontal inner edge: forward PHY, fwd_clk among the data bits
set rx_data [bits {phy_rx_data 32}]
place_pin_run [concat [lrange $rx_data 0 15] fwd_clk fwd_rst_n phy_rx_valid [lrange $rx_data 16 end]] \
  [expr {$notch_y - 0.6}] [expr {$notch_x + 390.0}] 9.2 right

# notch, vertical inner edge: back-channel PHY
place_pin_run [bits bc_clk bc_rst_n phy_tx_valid {phy_tx_data 8}] [expr {$notch_x - 0.6}] [expr {$notch_y + 70.0}] 6.8 up
