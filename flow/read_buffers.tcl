# SRAM read buffers

# Put a buffer in front of every dout1 pin, in the first free row of the channel that the read edge faces, and
# hold it there through global placement. The SRAM may drive 27.56 fF, and a routed dout1 net that ran from the pin
# to a buffer placed by repair picked up 40 to 60 fF on its way out of the crowded pin row (runs/rt-4.rst). Each
# pin then drives a stub of a few microns, and the buffer drives the net toward the output port.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6]
set ::read_buffer_width [$master getWidth]
set buffer_width $::read_buffer_width
set buffer_height [$master getHeight]

# The buffer's input pin goes straight above or below its dout1 pin, in the same column of global route's
# tiles (6.9 um wide from the die origin). The macro leaves some columns at its read edge with no vertical
# track, and in rt-16 thirteen stubs whose buffer input fell one column over overflowed there (GRT-0116).
set input_box [[lindex [[$master findMTerm A] getMPins] 0] getBBox]
set ::read_input_offset [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
set ::read_tile [expr {round(6.9 * $dbu)}]

# collect the rows and what already stands in them (taps); the hook runs inside a procedure, so what the
# procedures below share is global
set ::read_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::read_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::read_taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend ::read_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {y x0 x1} {
  if {![dict exists $::read_taken $y]} { return 1 }
  foreach span [dict get $::read_taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
  }
  return 1
}

# Find the free site nearest to x in the row nearest to the edge at y, on the side given (1 up, -1 down), whose
# input pin lies in the tile column of x; failing that, the nearest free site.
proc read_buffer_site {x edge side} {
  foreach same_column {1 0} {
    set found [read_buffer_search $x $edge $side $same_column]
    if {$found ne ""} { return $found }
  }
  return {}
}

proc read_buffer_search {x edge side same_column} {
  set buffer_width $::read_buffer_width
  set column [expr {$x / $::read_tile}]
  set candidates {}
  foreach entry $::read_rows {
    lassign $entry row left bottom right top
    if {$x < $left || $x > $right} continue
    if {$side > 0 && $bottom >= $edge} {
      lappend candidates [list [expr {$bottom - $edge}] $entry]
    } elseif {$side < 0 && $top <= $edge} {
      lappend candidates [list [expr {$edge - $top}] $entry]
    }
  }
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 5] {
    lassign [lindex $candidate 1] row left bottom right top
    set site [[$row getSite] getWidth]
    set start [expr {$left + $site * round(double($x - $::read_input_offset - $left) / $site)}]
    for {set step 0} {$step < 40} {incr step} {
      foreach offset [list $step [expr {-$step}]] {
        set x0 [expr {$start + $offset * $site}]
        set x1 [expr {$x0 + $buffer_width}]
        if {$x0 < $left || $x1 > $right} continue
        if {$same_column && ($x0 + $::read_input_offset) / $::read_tile != $column} continue
        if {[free_at $bottom $x0 $x1]} {
          return [list $row $x0 $bottom]
        }
      }
    }
  }
  return {}
}

set added 0
set worst 0
set other_column 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set prefix [regsub {/?u_macro$} [$sram getName] ""]
  set macro_box [$sram getBBox]
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin [$sram findITerm "dout1\[$bit\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} continue

    # the side of the macro that the pin lies on
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] >= [$macro_box yMax]} {
      set found [read_buffer_site $x [$macro_box yMax] 1]
    } else {
      set found [read_buffer_site $x [$macro_box yMin] -1]
    }
    if {$found eq ""} {
      utl::error FLW 910 "read_buffers: no free site near [$sram getName]/dout1\[$bit\]"
    }
    lassign $found row x0 y0

    # insert the buffer between the pin and its net
    set name "${prefix}/read_buffer_$bit"
    set buffer [odb::dbInst_create $block $master $name]
    set stub [odb::dbNet_create $block "${prefix}/read_data_$bit"]
    $pin disconnect
    $pin connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x0 $y0
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $stub setDoNotTouch 1
    dict lappend ::read_taken $y0 [list $x0 [expr {$x0 + $buffer_width}]]

    set distance [expr {(abs($x0 + $::read_input_offset - $x) + min(abs($y0 - [$box yMax]), abs($y0 + $buffer_height - [$box yMin]))) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {($x0 + $::read_input_offset) / $::read_tile != $x / $::read_tile} { incr other_column }
    incr added
  }
}
global_connect
puts [format "read_buffers: %d buffers at the dout1 pins, the farthest %.1f um from its pin, %d with the input in another tile column" \
  $added $worst $other_column]
if {$added != 256} {
  utl::error FLW 911 "read_buffers: $added read buffers, expected 256"
}
