# Well taps

# Cut the rows 5 um clear of each SRAM and tap every row at most 14 um apart.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5.52 -halo_width_y 5.44

# Add back one row 2 um from each SRAM's read edge, over the width of the SRAM, for the read buffers. There the
# buffers lie in the global routing cell of their dout1 pins. One row further away the stub crossed into the next
# cell, and where a met4 strap stands beside the pin, global route sent it up to 228 um round (runs/rt-4.rst).
# The write edges keep the whole clearance: cells at 2 um from them took the vertical tracks over the din0
# pins, and global route overflowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(2.72 * $dbu)}]
set clearance [expr {round(2.0 * $dbu)}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_pitch [expr {round(13.0 * $dbu)}]
set added 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set box [$sram getBBox]
  set pin [[$sram findITerm "dout1\[0\]"] getBBox]

  # the row's bottom edge on the row grid, 2 um clear of the read edge
  if {[$pin yMax] >= [$box yMax]} {
    set y [expr {$row_height * int(ceil(double([$box yMax] + $clearance) / $row_height))}]
  } else {
    set y [expr {$row_height * int(floor(double([$box yMin] - $clearance) / $row_height)) - $row_height}]
  }

  # site and orientation from a row of the same height elsewhere
  set template ""
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      set template $row
      break
    }
  }
  if {$template eq ""} {
    utl::error FLW 920 "tapcell: no row at y = [expr {$y / double($dbu)}] to copy for [$sram getName]"
  }
  set site [$template getSite]
  set site_width [$site getWidth]
  set x0 [expr {[lindex [$template getOrigin] 0] + $site_width * int(ceil(double([$box xMin] - [lindex [$template getOrigin] 0]) / $site_width))}]
  set sites [expr {int(([$box xMax] - $x0) / $site_width)}]
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other yMin] == $y && [$other xMin] < $x0 + $sites * $site_width && [$other xMax] > $x0} {
      utl::error FLW 921 "tapcell: the read row of [$sram getName] would overlap [$row getName]"
    }
  }
  set name "read_row_[incr added]"
  odb::dbRow_create $block $name $site $x0 $y [$template getOrient] HORIZONTAL $sites $site_width

  # tap the new row like the others
  set last [expr {$x0 + ($sites - 1) * $site_width}]
  set places {}
  for {set x $x0} {$x < $last} {incr x $tap_pitch} {
    lappend places [expr {$x0 + $site_width * (($x - $x0) / $site_width)}]
  }
  if {$last - [lindex $places end] > $site_width} {
    lappend places $last
  }
  set taps 0
  foreach x $places {
    set tap [odb::dbInst_create $block $tap_master "${name}_tap_[incr taps]"]
    $tap setOrient [$template getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
  }
  puts [format "tapcell: %s at y = %.2f um beside the read edge of %s, %d sites, %d taps" $name \
    [expr {$y / double($dbu)}] [$sram getName] $sites $taps]
}
if {$added != 8} {
  utl::error FLW 922 "tapcell: $added read rows, expected 8"
}
