# Core clock trunk

# ORFS sources a hook inside a procedure, so the trunk keeps its state in a namespace of its own.
namespace eval clock_trunk {

variable buffer_name sky130_fd_sc_hd__clkbuf_16
variable padding_name sky130_fd_sc_hd__clkinv_8
# A stage drives at most this much wire, which keeps its output slew under 0.6 ns at the slow corner. Long
# stages are the fast ones, since a clkbuf_16 takes about 0.22 ns before any load at ss.
variable stage_limit 1500.0
variable grid 10.0
variable macro_halo 12.0
# Padding load on one trunk net is capped so that its slew stays under the SDC limit.
variable padding_cap_limit 0.20
variable padding_nets 3
variable padding_cell_cap 0.0204
variable padding_step 0.021
# Leaf nets are split once the tree is built until no part's clock pins see more than this slew (ns, at ss),
# in at most this many rounds: routed, a clock pin's edge at tt is about 1/1.56 of that at ss, so 150 ps at tt
# is 0.23 ns at ss. Two fixed rounds at 0.2 ns left a part of three sinks 500 um apart at 0.33 ns routed
# (runs/rt-4.rst).
variable split_limit 0.18
variable split_rounds 5
# The router gives leaf nets the signal layers, met1 and met2 among them, which the placement estimate does not
# see: in rt-6 a part whose one far sink lay 870 um from the others read 0.18 ns at ss here and 222 ps at tt
# routed. So a leaf net is also split until no part's sinks span more than this (um, half-perimeter).
variable split_span 400.0

# The flow builds the leaf trees below these taps, and the trunk is balanced against the same trees.
# Regions 9 to 16 are the banks of the codeword delay buffer, which lie among region 0's sinks, and their
# gates are clocked through a buffer.
variable tree_regions {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 ungated}
variable late_regions {9 10 11 12 13 14 15 16}
# Routing allowances of the regions (ns), measured on the outline's own routing: the trunk counts a region's
# leaf delay as this much longer, so that it reaches its sinks earlier by as much. The file sets bank_allowance
# (every bank of the delay buffer) and region_allowances (a dict by region, which takes precedence).
variable bank_allowance 0.0
variable region_allowances {}
source $::env(TRUNK_CORRECTIONS)
puts "clock_trunk: corrections from [file tail $::env(TRUNK_CORRECTIONS)], banks $bank_allowance ns, regions {$region_allowances}"
# The enable flops of the regional gates are clocked through a chain of delay cells to this much before the
# trunk's target (ns, at ss), among the leaves whose registers feed them. Clocked at the root, they lost about
# 2.7 ns of every path into them (rt-15 timed at 90 MHz: -1.929 ns on the line buffers' enable term). The lead
# keeps them earlier than the earliest leaves, for hold.
variable enable_lead 0.50
variable delay_name sky130_fd_sc_hd__clkdlybuf4s50_2
variable tap_nets {}
foreach region [concat $tree_regions fwd bc hclk] {
  lappend tap_nets clock_tap_$region
}
# Trees whose nets are split once built (split_leaves)
variable split_trees [concat $tree_regions fwd bc hclk]
variable cts_args [list -clk_nets $tap_nets -apply_ndr none -no_insertion_delay -dont_use_dummy_load]
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
  set cts_args $::env(CTS_ARGS)
}

foreach name {free columns lines hop gates stage_nets sram_pins starts taps trunk_buffers padding_cells bank_insts
  regions leaves distances sensitivities trunk_nets sram_nets test_nets test_inputs enable_chain} {
  variable $name
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc term_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Place a cell with its centre at x, y (um), for legalization to finish.
proc place_centered {inst x y} {
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [to_dbu [expr {$x - [microns [$master getWidth]] / 2.0}]] \
    [to_dbu [expr {$y - [microns [$master getHeight]] / 2.0}]]
  $inst setPlacementStatus PLACED
}

# Add a clock buffer at x, y between a net and the loads given, which move to a new net of the given name.
proc add_buffer {name x y input loads net_name} {
  variable buffer_name
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] $name]
  place_centered $buffer $x $y
  # Net and instance names must differ, or the written netlist cannot be read back.
  if {$net_name eq $name} {
    set net_name ${name}_out
  }
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $buffer
}

# Take the buffers between a pin and the port buffer that drives it off the path: the pin moves up to each
# buffer's input net in turn, and a buffer left without loads is removed with its net. Returns the count removed.
proc unbuffer {iterm} {
  set removed 0
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__buf_* $master] && ![string match sky130_fd_sc_hd__clkbuf_* $master]} break
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} break
    $iterm disconnect
    $iterm connect $input
    if {[llength [loads_of $net]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# Late arrival of the rising clock at a pin, which is that of the slow corner when several are loaded.
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Grid of free space for trunk buffers: rows, less macros with their halo and hard blockages.
proc free_grid {} {
  variable grid
  variable macro_halo
  variable free
  variable columns
  variable lines
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set columns [expr {int(ceil([microns [$die xMax]] / $grid))}]
  set lines [expr {int(ceil([microns [$die yMax]] / $grid))}]
  set free [lrepeat [expr {$columns * $lines}] 0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set first_line [expr {int(ceil([microns [$box yMin]] / $grid - 0.5))}]
    set last_line [expr {int(floor([microns [$box yMax]] / $grid - 0.5))}]
    set first_column [expr {int(ceil([microns [$box xMin]] / $grid - 0.5))}]
    set last_column [expr {int(floor([microns [$box xMax]] / $grid - 0.5))}]
    for {set j $first_line} {$j <= $last_line} {incr j} {
      for {set i $first_column} {$i <= $last_column} {incr i} {
        lset free [expr {$j * $columns + $i}] 1
      }
    }
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  foreach box $obstacles {
    lassign $box left bottom right top
    set top_line [expr {min($lines - 1, int(floor($top / $grid)))}]
    set right_column [expr {min($columns - 1, int(floor($right / $grid)))}]
    for {set j [expr {max(0, int(floor($bottom / $grid)))}]} {$j <= $top_line} {incr j} {
      for {set i [expr {max(0, int(floor($left / $grid)))}]} {$i <= $right_column} {incr i} {
        lset free [expr {$j * $columns + $i}] 0
      }
    }
  }
}

# Breadth-first distances over free cells from the given cells, up to a limit (grid steps).
proc grid_distances {sources {limit 1000000}} {
  variable free
  variable columns
  variable lines
  set distance [lrepeat [expr {$columns * $lines}] -1]
  set queue {}
  foreach cell $sources {
    lset distance $cell 0
    lappend queue $cell
  }
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    set step [expr {[lindex $distance $cell] + 1}]
    if {$step > $limit} continue
    set i [expr {$cell % $columns}]
    set neighbours {}
    if {$i > 0} { lappend neighbours [expr {$cell - 1}] }
    if {$i < $columns - 1} { lappend neighbours [expr {$cell + 1}] }
    if {$cell >= $columns} { lappend neighbours [expr {$cell - $columns}] }
    if {$cell < ($lines - 1) * $columns} { lappend neighbours [expr {$cell + $columns}] }
    foreach next $neighbours {
      if {[lindex $free $next] && [lindex $distance $next] < 0} {
        lset distance $next $step
        lappend queue $next
      }
    }
  }
  return $distance
}

proc cell_of {x y} {
  variable grid
  variable columns
  return [expr {int(floor($y / $grid)) * $columns + int(floor($x / $grid))}]
}

proc cell_centre {cell} {
  variable grid
  variable columns
  return [list [expr {($cell % $columns + 0.5) * $grid}] [expr {($cell / $columns + 0.5) * $grid}]]
}

# Nearest free cell to a point.
proc free_cell_near {x y} {
  variable free
  variable columns
  variable lines
  set start [cell_of [expr {max(0.0, $x)}] [expr {max(0.0, $y)}]]
  if {[lindex $free $start]} { return $start }
  set seen [dict create $start 1]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    foreach next [list [expr {$cell - 1}] [expr {$cell + 1}] [expr {$cell - $columns}] [expr {$cell + $columns}]] {
      if {$next < 0 || $next >= $columns * $lines || [dict exists $seen $next]} continue
      if {[lindex $free $next]} { return $next }
      dict set seen $next 1
      lappend queue $next
    }
  }
  error "clock_trunk: no free space near ($x, $y)"
}

# Choose stage points between two cells: every hop is one stage length of Manhattan wire over free space, progress
# is spread evenly, and the last hop ends on the far cell, exactly one stage length from the one before. Among
# points that serve equally, the one nearest the spine (a shortest path) is taken.
proc stage_points {start tap stages hop} {
  variable columns
  set to_tap [grid_distances [list $tap]]

  set spine [list $start]
  set cell $start
  while {$cell != $tap} {
    set here [lindex $to_tap $cell]
    foreach next [list [expr {$cell + 1}] [expr {$cell - 1}] [expr {$cell + $columns}] [expr {$cell - $columns}]] {
      if {$next >= 0 && $next < [llength $to_tap] && [lindex $to_tap $next] == $here - 1} break
    }
    set cell $next
    lappend spine $cell
  }
  set from_spine [grid_distances $spine]

  set points {}
  set cell $start
  set tap_i [expr {$tap % $columns}]
  set tap_j [expr {$tap / $columns}]
  for {set left $stages} {$left > 1} {incr left -1} {
    set here [lindex $to_tap $cell]
    set target [expr {$left == 2 ? $hop : $here * ($left - 1) / double($left)}]
    set reach [grid_distances [list $cell] $hop]
    set i0 [expr {$cell % $columns}]
    set j0 [expr {$cell / $columns}]
    set best ""
    set best_score 1e9
    for {set dx [expr {-$hop}]} {$dx <= $hop} {incr dx} {
      set rest [expr {$hop - abs($dx)}]
      foreach dy [lsort -unique [list $rest [expr {-$rest}]]] {
        set i [expr {$i0 + $dx}]
        set j [expr {$j0 + $dy}]
        if {$i < 0 || $i >= $columns || $j < 0 || $j * $columns >= [llength $to_tap]} continue
        set next [expr {$j * $columns + $i}]
        if {[lindex $reach $next] != $hop} continue
        set remaining [lindex $to_tap $next]
        if {$remaining < 0 || $remaining > ($left - 1) * $hop} continue
        if {$left == 2 && $remaining != abs($tap_i - $i) + abs($tap_j - $j)} continue
        set score [expr {($left == 2 ? 100.0 : 4.0) * abs($remaining - $target) + [lindex $from_spine $next]}]
        if {$score < $best_score} {
          set best_score $score
          set best $next
        }
      }
    }
    if {$best eq ""} {
      error "clock_trunk: no stage point at [cell_centre $cell] with $left stages left"
    }
    lappend points $best
    set cell $best
  }
  lappend points $tap
  return $points
}

# Build stages 1 to N-1 of one region from its stage 0. The last stage drives the tap net, whose far end is the tap,
# where the tree builder puts the root of the leaf tree. The trunk is laid out from the tap back to the bank, where
# open space lets the first hop come out exactly one stage length.
proc build_trunk {region stages} {
  variable stage_nets
  variable starts
  variable taps
  variable trunk_buffers
  set net [dict get $stage_nets $region]
  set buffers [list [[$net getFirstOutput] getInst]]
  if {$stages == 1} {
    $net rename clock_tap_$region
  }
  variable distances
  set length [expr {int(ceil([dict get $distances $region] / double($stages)))}]
  set points [lreverse [lrange [stage_points [dict get $taps $region] [dict get $starts $region] $stages $length] 0 end-1]]
  set stage 0
  foreach point $points {
    incr stage
    set name [expr {$stage == [llength $points] ? "clock_tap_$region" : "clock_trunk_${region}_$stage"}]
    lassign [cell_centre $point] x y
    set buffer [add_buffer clock_trunk_${region}_$stage $x $y $net [loads_of $net] $name]
    set net [[$buffer findITerm X] getNet]
    lappend buffers $buffer
  }
  dict set trunk_buffers $region $buffers
}

# Take out stages 1 to N-1 of one region and their padding, and give the sinks back to stage 0.
proc remove_trunk {region} {
  variable stage_nets
  variable trunk_buffers
  variable padding_cells
  set block [ord::get_db_block]
  set start_net [dict get $stage_nets $region]
  set tap_net [$block findNet clock_tap_$region]
  foreach iterm [loads_of $tap_net] {
    $iterm disconnect
    $iterm connect $start_net
  }
  set buffers [lrange [dict get $trunk_buffers $region] 1 end]
  set nets [lmap buffer $buffers {[$buffer findITerm X] getNet}]
  foreach inst [concat $buffers [dict get $padding_cells $region]] {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $start_net rename clock_trunk_${region}_0_out
  dict set trunk_buffers $region [lrange [dict get $trunk_buffers $region] 0 0]
  dict set padding_cells $region {}
}

# Stages for a trunk: as few as reach its tap within the stage length.
proc hops_for {distance hop} {
  return [expr {max(1, int(ceil($distance / double($hop))))}]
}

proc tap_input {region} {
  variable trunk_buffers
  return "[[lindex [dict get $trunk_buffers $region] end] getName]/A"
}

proc tap_arrivals {} {
  variable regions
  estimate_parasitics -placement
  set times {}
  foreach region $regions {
    dict set times $region [late_arrival [tap_input $region]]
  }
  return $times
}

# The routing allowance of a region (ns), added to its leaf delay wherever the trunk is balanced.
proc allowance {region} {
  variable late_regions
  variable bank_allowance
  variable region_allowances
  if {[dict exists $region_allowances $region]} { return [dict get $region_allowances $region] }
  if {$region in $late_regions} { return $bank_allowance }
  return 0.0
}

# The SRAM branches have no tree below them, so their leaf delay is read here, from the last stage's input to the
# middle of the SRAM clock pins' arrivals.
proc sram_leaves {} {
  variable sram_pins
  set delays {}
  set spreads {}
  dict for {region pins} $sram_pins {
    set times [lmap iterm $pins {late_arrival [pin_name $iterm]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set delays $region [expr {($low + $high) / 2.0 - [late_arrival [tap_input $region]]}]
    dict set spreads $region [expr {$high - $low}]
  }
  return [list $delays $spreads]
}

# Padding cells sit beside the stage whose input they load, and their outputs stay open. The stages nearest the
# tap are loaded first. The gate may take half as much, and only where it drives nothing else.
proc add_padding {region count} {
  variable trunk_buffers
  variable padding_cells
  variable padding_name
  variable padding_cap_limit
  variable padding_nets
  variable padding_cell_cap
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $padding_name]
  set buffers [dict get $trunk_buffers $region]
  set per_net [expr {int($padding_cap_limit / $padding_cell_cap)}]
  set slots {}
  foreach buffer [lrange [lreverse [lrange $buffers 1 end]] 0 [expr {$padding_nets - 1}]] {
    lappend slots [$buffer findITerm A] $per_net
  }
  set placed [llength [dict get $padding_cells $region]]
  for {set k $placed} {$k < $placed + $count} {incr k} {
    set index $k
    set receiver ""
    foreach {buffer room} $slots {
      if {$index < $room} {
        set receiver $buffer
        break
      }
      set index [expr {$index - $room}]
    }
    if {$receiver eq ""} break
    set cell [odb::dbInst_create $block $master clock_padding_${region}_$k]
    lassign [pin_location $receiver] x y
    place_centered $cell [expr {$x + 12.0 * (1 + $index % 3)}] [expr {$y + 2.72 * ($index / 3 - 2)}]
    [$cell findITerm A] connect [$receiver getNet]
    dict lappend padding_cells $region $cell
  }
  return [expr {$k - $placed}]
}

proc remove_padding {region count} {
  variable padding_cells
  for {set k 0} {$k < $count && [llength [dict get $padding_cells $region]] > 0} {incr k} {
    set cell [lindex [dict get $padding_cells $region] end]
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    dict set padding_cells $region [lrange [dict get $padding_cells $region] 0 end-1]
  }
  return [expr {-$k}]
}

# Build the leaf trees on a copy of the database in a session of its own (the tree builder runs only once in a
# session) and read each region's leaf delay, from its last stage's input to the middle of its sinks' arrivals.
proc leaf_delays {} {
  variable cts_args
  set folder [file join [expr {[info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : [pwd]}] clock_trunk]
  file mkdir $folder
  write_db $folder/trial.odb
  write_sdc $folder/trial.sdc
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set log $folder/trial.log
  set ::env(CLOCK_TRUNK_TRIAL) $folder
  set failed [catch {exec $openroad -exit -no_init -threads 4 [info script] >& $log} message]
  unset ::env(CLOCK_TRUNK_TRIAL)
  set delays {}
  set spreads {}
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^clock_trunk_trial: (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> region delay spread]} {
      dict set delays $region $delay
      dict set spreads $region $spread
    }
  }
  close $channel
  if {$failed || [dict size $delays] == 0} {
    error "clock_trunk: the trial tree session failed, see $log"
  }
  return [list $delays $spreads]
}

# Register and macro clock pins below a net, through the tree builder's buffers.
proc tree_sinks {net} {
  set pins {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *__buf_* $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set pins [concat $pins [tree_sinks [$output getNet]]]
      }
    } else {
      lappend pins [pin_name $iterm]
    }
  }
  return $pins
}

proc latest_sink {pins} {
  set latest 0.0
  foreach pin $pins {
    set time [late_arrival $pin]
    if {$time ne "" && $time < 1e6 && $time > $latest} { set latest $time }
  }
  return $latest
}

# Nets of the tree builder below a net that drive register or macro clock pins.
proc leaf_nets {net} {
  set leaves {}
  set drives_sinks 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]] && [$inst getFirstOutput] ne "NULL"} {
      set leaves [concat $leaves [leaf_nets [[$inst getFirstOutput] getNet]]]
    } else {
      set drives_sinks 1
    }
  }
  if {$drives_sinks} { lappend leaves $net }
  return $leaves
}

# Nets of the tree builder below a tap that drive only its buffers, without the net of the tree's root buffer
# (the one on the tap net).
proc branch_nets {net {depth 0}} {
  set branches {}
  set buffers_only 1
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]] && [$inst getFirstOutput] ne "NULL"} {
      set branches [concat $branches [branch_nets [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]]
    } else {
      set buffers_only 0
    }
  }
  if {$buffers_only && $depth >= 2} { lappend branches $net }
  return $branches
}

# The largest gap between points {x y ...} along either axis: {gap axis index}, the cut falling after the point
# at that index once the points are sorted along the axis.
proc largest_gap {points} {
  set best [list 0.0 0 0]
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $points]
    for {set k 0} {$k + 1 < [llength $sorted]} {incr k} {
      set gap [expr {[lindex $sorted [expr {$k + 1}] $axis] - [lindex $sorted $k $axis]}]
      if {$gap > [lindex $best 0]} { set best [list $gap $axis $k] }
    }
  }
  return $best
}

# Cut points into groups that lie more than the given gap (um) apart along an axis, the widest gap first, into
# as many parts as allowed.
proc cut_at_gaps {points limit most} {
  set parts [list $points]
  while {[llength $parts] < $most} {
    set widest -1
    set cut {}
    for {set k 0} {$k < [llength $parts]} {incr k} {
      set part [lindex $parts $k]
      if {[llength $part] < 2} continue
      set gap [largest_gap $part]
      if {[lindex $gap 0] > $limit && ($widest < 0 || [lindex $gap 0] > [lindex $cut 0])} {
        set widest $k
        set cut $gap
      }
    }
    if {$widest < 0} break
    lassign $cut gap axis index
    set part [lsort -real -index $axis [lindex $parts $widest]]
    set parts [lreplace $parts $widest $widest [lrange $part 0 $index] [lrange $part [expr {$index + 1}] end]]
  }
  return $parts
}

# Give a buffer of the tree builder clones on its input net, each driving one group of its loads, the buffer
# itself keeping the first. With "beside", the clones stand next to the buffer, so that the net above gains only
# their input pins and each group keeps the buffer's distance to the root. With "middle", the buffer and each
# clone go to the middle of their group. Groups hold points {x y iterm}.
proc split_buffer {net groups where} {
  set block [ord::get_db_block]
  set buffer [[$net getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  lassign [pin_location [$buffer findITerm A]] x0 y0
  for {set part 0} {$part < [llength $groups]} {incr part} {
    set group [lindex $groups $part]
    if {$where eq "middle"} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    } else {
      set x $x0
      set y [expr {$y0 + 10.0 * $part}]
    }
    lassign [cell_centre [free_cell_near $x $y]] x y
    if {$part == 0} {
      if {$where eq "middle"} { place_centered $buffer $x $y }
      continue
    }
    set index $part
    while {[$block findInst [$buffer getName]_part$index] ne "NULL" || [$block findNet [$net getName]_part$index] ne "NULL"} {
      incr index
    }
    set clone [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_part$index]
    place_centered $clone $x $y
    set output [odb::dbNet_create $block [$net getName]_part$index]
    $output setSigType CLOCK
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $output
  }
}

# The tree builder's buffers below the root may drive two groups of loads far apart: in rt-27 region 6 of the
# L (the output port) had its registers in two groups 500 um apart, and two of its second-level buffers each
# drove leaf buffers in both over 1,000 um of wire (0.68 and 0.77 ns at ss against 0.42 ns for the others), so
# its sinks spread over 0.69 ns routed and set both the core_clk insertion and the skew. Such a branch net is
# cut where its loads lie more than the split gap apart, and each group gets its own clone of the buffer. A net
# whose loads spread evenly stays whole: cut by its span alone, region 0's part of five leaf buffers came out
# 0.2 ns earlier than its siblings of 17 (cts-29b). The root buffer's net stays whole, since a clone on
# the tap net would take the trunk's wire to one group alone.
variable split_gap 200.0
proc split_branches {trees} {
  variable split_gap
  set block [ord::get_db_block]
  set split 0
  foreach region $trees {
    set tap [$block findNet clock_tap_$region]
    if {$tap eq "NULL"} continue
    foreach net [branch_nets $tap] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
      set points [lmap iterm [loads_of $net] {concat [pin_location $iterm] [list $iterm]}]
      if {[llength $points] < 2} continue
      set groups [cut_at_gaps $points $split_gap 4]
      if {[llength $groups] < 2} continue
      split_buffer $net $groups beside
      puts [format "clock_trunk: split branch %s (%d buffers, gap %.0f um) into %d" [$net getName] [llength $points] \
        [lindex [largest_gap $points] 0] [llength $groups]]
      incr split
    }
  }
  return $split
}

# Split every leaf net of the tree builder whose clock pins see more slew than the limit (ns, at the slow
# corner): its buffer gets clones on the same input, and each drives one part of the sinks, cut along the
# longer side of their bounding box. The sinks keep their depth in the tree, so only the net above gets
# slower, by the clones' input load. Every tree is split alike, the trees of fwd_clk, bc_clk and hclk too: in
# rt-28 a leaf net of the framer's bc_clk registers, never split, spanned 512 um and its 23 clock pins read
# 158 ps at tt. The branch nets are split first.
proc split_leaves {limit} {
  variable split_trees
  variable split_span
  set block [ord::get_db_block]
  set split [split_branches $split_trees]
  estimate_parasitics -placement
  foreach region $split_trees {
    foreach net [leaf_nets [$block findNet clock_tap_$region]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
      set sinks [loads_of $net]
      set slew 0.0
      foreach iterm $sinks {
        set value [get_property [get_pins [pin_name $iterm]] slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
      }
      set xs [lmap iterm $sinks {lindex [pin_location $iterm] 0}]
      set ys [lmap iterm $sinks {lindex [pin_location $iterm] 1}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      # A far sink may hang alone on its part, so even a net of two sinks is split.
      set parts [expr {min(4, [llength $sinks], max(int(ceil($slew / $limit)), int(ceil($span / $split_span))))}]
      if {$parts < 2} continue

      # cut the sinks into equal parts along the longer side
      set points [lmap iterm $sinks {concat [pin_location $iterm] [list $iterm]}]
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set points [lsort -real -index $axis $points]
      set size [expr {int(ceil([llength $points] / double($parts)))}]
      set groups {}
      for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $points [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {[llength $group] > 0} { lappend groups $group }
      }
      split_buffer $net $groups middle
      puts [format "clock_trunk: split %s (%d sinks, %.3f ns, %.0f um) into %d" [$net getName] [llength $sinks] $slew \
        $span $parts]
      incr split
    }
  }
  if {$split > 0} {
    detailed_placement
  }
  puts "clock_trunk: $split nets split"
  return $split
}

# After the tree step, the padding is set again from the built trees: every region's latest sink is brought to
# the latest one of the regions that carry no padding. The trial trees differ from the built ones by up to 0.3 ns
# in the small, spread regions.
proc trim {} {
  variable regions
  variable late_regions
  variable padding_cells
  variable sensitivities
  variable sram_pins
  variable trunk_buffers
  variable padding_name
  set block [ord::get_db_block]
  set sinks {}
  foreach region $regions {
    if {[dict exists $sram_pins $region]} {
      dict set sinks $region [lmap iterm [dict get $sram_pins $region] {pin_name $iterm}]
    } else {
      dict set sinks $region [tree_sinks [$block findNet clock_tap_$region]]
    }
  }
  variable trunk_nets
  foreach net $trunk_nets {
    $net setDoNotTouch 0
  }
  set_propagated_clock [all_clocks]
  # A region whose padding swings back and forth between two counts ends on the smaller one: it then reaches its
  # sinks a little early rather than late. Ended on the larger one after five rounds, region 6 of rt-27 was left
  # 0.094 ns later than the target (3.852 against 3.758 ns), and routed it set the core_clk insertion.
  set last_change [dict create]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set latest {}
    foreach region $regions {
      dict set latest $region [expr {[latest_sink [dict get $sinks $region]] + [allowance $region]}]
    }
    # The banks' allowance is a margin, so a bank never sets the target: with two stages and no padding one
    # set it at 3.816 ns against 3.753 ns (cts-4g).
    set target 0.0
    foreach region $regions {
      if {[llength [dict get $padding_cells $region]] == 0 && $region ni $late_regions} {
        set target [expr {max($target, [dict get $latest $region])}]
      }
    }
    if {$target == 0.0} {
      set target [tcl::mathfunc::max {*}[dict values $latest]]
    }
    set changes {}
    foreach region $regions {
      set short [expr {$target - [dict get $latest $region]}]
      set change [expr {int(round(0.8 * $short / [dict get $sensitivities $region]))}]
      if {$change == 0 && $short < -0.6 * [dict get $sensitivities $region]} {
        set change -1
      }
      if {$change > 0 && [dict exists $last_change $region] && [dict get $last_change $region] < 0} {
        set change 0
      }
      if {$change != 0} { dict set last_change $region $change }
      if {$change > 0} {
        set change [add_padding $region $change]
      } elseif {$change < 0} {
        set change [remove_padding $region [expr {-$change}]]
      }
      if {$change != 0} { dict set changes $region $change }
    }
    puts "clock_trunk: trim round $round, target [format %.3f $target] ns, changes $changes"
    if {[dict size $changes] == 0} break
    detailed_placement
    foreach region [dict keys $changes] {
      foreach cell [dict get $padding_cells $region] {
        $cell setPlacementStatus FIRM
        $cell setDoNotTouch 1
      }
    }
  }
  foreach net $trunk_nets {
    if {![string match clock_tap_* [$net getName]]} { $net setDoNotTouch 1 }
  }
  estimate_parasitics -placement
  foreach region $regions {
    puts [format "clock_trunk: trimmed region %-7s %2d padding cells, latest sink %.3f ns against %.3f ns" $region \
      [llength [dict get $padding_cells $region]] [expr {[latest_sink [dict get $sinks $region]] + [allowance $region]}] \
      $target]
  }

  # Log each region's estimate as trimmed, without its allowance, for scripts/trunk_corrections.py to set
  # against the routed layout.
  estimate_parasitics -placement
  foreach region $regions {
    puts [format "clock_trunk: estimate region %s latest sink %.3f ns allowance %.3f ns" $region \
      [latest_sink [dict get $sinks $region]] [allowance $region]]
  }
}

# The trial session itself: the given database, the slow corner, the flow's tree step, and the leaf delays.
proc trial {folder} {
  variable tree_regions
  variable cts_args
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_db $folder/trial.odb
  read_sdc $folder/trial.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set block [ord::get_db_block]
  set sinks {}
  foreach region $tree_regions {
    set tap [$block findNet clock_tap_$region]
    dict set sinks $region [lmap iterm [loads_of $tap] {pin_name $iterm}]
    dict set inputs $region "[[[$tap getFirstOutput] getInst] getName]/A"
  }
  clock_tree_synthesis {*}$cts_args
  set_propagated_clock [all_clocks]
  # The flow splits the slow leaf nets once the tree is built (flow/post_cts.tcl), and the clones load the nets
  # above them: in rt-6a the spread regions came out up to 0.28 ns later than a trial without the splits had
  # read, and the trim could only bring every other region to them. So the trial splits them as the flow does.
  variable split_limit
  variable split_rounds
  free_grid
  for {set round 0} {$round < $split_rounds} {incr round} {
    if {[split_leaves $split_limit] == 0} break
  }
  estimate_parasitics -placement
  foreach region $tree_regions {
    set times [lmap pin [dict get $sinks $region] {late_arrival $pin}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock_trunk_trial: %s %.4f %.4f" $region \
      [expr {($low + $high) / 2.0 - [late_arrival [dict get $inputs $region]]}] [expr {$high - $low}]]
  }
}

}

if {[info exists ::env(CLOCK_TRUNK_TRIAL)]} {
  clock_trunk::trial $::env(CLOCK_TRUNK_TRIAL)
  exit
}

namespace eval clock_trunk {

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $buffer_name]
set listed [lindex $cts_args [expr {[lsearch -exact $cts_args -clk_nets] + 1}]]
if {[lsort $listed] ne [lsort $tap_nets]} {
  error "clock_trunk: the tree step must take -clk_nets {$tap_nets}"
}

# find the core_clk root and the gate bank
set core_port [$block findBTerm core_clk]
lassign [term_location $core_port] pin_x pin_y
set root_mux [[lindex [[$core_port getNet] getITerms] 0] getInst]
set root_net [[$root_mux getFirstOutput] getNet]
puts "clock_trunk: core_clk pin at ([format %.1f $pin_x], [format %.1f $pin_y]), root [$root_mux getName] drives [$root_net getName]"

set gates {}
foreach iterm [loads_of $root_net] {
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    if {![regexp {u_gate([0-9]+)/} [$inst getName] -> region]} {
      error "clock_trunk: clock gate [$inst getName] names no region"
    }
    dict set gates $region $inst
  }
}
# Each gate's enable flop drives its GATE pin, through the buffers that repair may have put in between.
set enable_flops {}
foreach region [dict keys $gates] {
  set driver [[[[dict get $gates $region] findITerm GATE] getNet] getFirstOutput]
  while {[string match *__buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  dict set enable_flops $region [$driver getInst]
}
set bank_insts [concat [dict values $gates] [dict values $enable_flops]]
set bank_loads {}
set ungated_sinks {}
foreach iterm [loads_of $root_net] {
  if {[$iterm getInst] in $bank_insts} {
    lappend bank_loads $iterm
  } else {
    lappend ungated_sinks $iterm
  }
}
puts "clock_trunk: [dict size $gates] regional gates, [dict size $enable_flops] enable flops, [llength $ungated_sinks] ungated sinks"
if {[lsort [dict keys $gates]] ne [lsort [lrange $tree_regions 0 end-1]] || [dict size $enable_flops] != [dict size $gates]} {
  error "clock_trunk: expected gates [lrange $tree_regions 0 end-1], each with its enable flop"
}

# Put the root mux at the pin and the gate bank beside it, a gate, its enable flop and the first stage of its
# trunk to a row. The mux is sized up to mux2_8 and drives the gates itself, which saves a buffer stage of
# 0.3 ns at ss (a mux2_2 alone gave the gates 0.7 ns of slew).
set core_left [microns [[$block getCoreArea] xMin]]
set row_height [microns [$buffer_master getHeight]]
place_centered $root_mux [expr {$core_left + 3.0}] $pin_y
$root_mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
set bank_net $root_net
lappend bank_insts $root_mux

# The enable flops take a buffer of their own, which keeps the slew at their clock pins low.
set enable_pins {}
foreach iterm $bank_loads {
  if {[$iterm getInst] in [dict values $enable_flops]} { lappend enable_pins $iterm }
}
set enable_buffer [add_buffer clock_enable [expr {$core_left + 9.0}] $pin_y $root_net $enable_pins clock_enable]
lappend bank_insts $enable_buffer

# The gates of the codeword buffer's banks take a buffer of their own too. With all 17 gates on the mux every
# gate was clocked 0.1 ns later at ss, and so was the far leg's SRAM branch, which sets the trunk's target. The
# banks lie near the pin and have trunk delay to spare.
set late_pins {}
foreach region $late_regions {
  lappend late_pins [[dict get $gates $region] findITerm CLK]
}
set late_buffer [add_buffer clock_banks [expr {$core_left + 9.0}] [expr {$pin_y + 9 * $row_height}] $root_net \
  $late_pins clock_banks]
lappend bank_insts $late_buffer
set bank_x [expr {$core_left + 18.0}]
free_grid
set stage_nets {}
set sram_pins {}
set sram_regions {}
set sram_nets {}
foreach region $tree_regions {
  if {$region eq "ungated"} continue
  set row_y [expr {$pin_y + ($region - 8) * 2 * $row_height}]
  set gate [dict get $gates $region]
  place_centered $gate $bank_x $row_y
  place_centered [dict get $enable_flops $region] [expr {$bank_x + 13.0}] $row_y
  set gate_net [[$gate getFirstOutput] getNet]
  # Each SRAM port clock has a gate of its own, whose output drives only that macro pin.
  set macro_pins {}
  set port_gates {}
  set other_pins {}
  foreach iterm [loads_of $gate_net] {
    set inst [$iterm getInst]
    set macro_pin ""
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      foreach load [loads_of [[$inst getFirstOutput] getNet]] {
        if {[[[$load getInst] getMaster] isBlock]} { set macro_pin $load }
      }
    }
    if {$macro_pin ne ""} {
      dict lappend macro_pins [$macro_pin getInst] $macro_pin
      dict lappend port_gates [$macro_pin getInst] $iterm
    } else {
      lappend other_pins $iterm
    }
  }
  set first [add_buffer clock_trunk_${region}_0 [expr {$bank_x + 27.0}] $row_y $gate_net $other_pins \
    clock_trunk_${region}_0]
  dict set stage_nets $region [[$first findITerm X] getNet]
  lappend bank_insts $first

  # A region's SRAMs get a branch of their own, which ends in one buffer beside each SRAM's clock pins, since
  # the tree builder drives them over long wires with more slew than the SDC allows.
  if {[dict size $macro_pins] == 0} continue
  set branch sram$region
  set first [add_buffer clock_trunk_${branch}_0 [expr {$bank_x + 37.0}] $row_y $gate_net {} clock_trunk_${branch}_0]
  set branch_net [[$first findITerm X] getNet]
  dict set stage_nets $branch $branch_net
  lappend bank_insts $first
  set count 0
  dict for {macro pins} $macro_pins {
    set xs [lmap iterm $pins {lindex [pin_location $iterm] 0}]
    set ys [lmap iterm $pins {lindex [pin_location $iterm] 1}]
    lassign [cell_centre [free_cell_near [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]] x y
    set buffer [add_buffer clock_sram_${region}_$count $x $y $branch_net [dict get $port_gates $macro] \
      clock_sram_${region}_$count]
    lappend bank_insts $buffer
    # An SRAM's two clock pins lie on opposite sides of it, so one buffer between them drove about 1,000 um of
    # leaf wire, which the router gives the signal layers: met1 and met2 in rt-5, 0.67 ns of slew at ss and later
    # edges than the placement estimate that the trunk is balanced on. Each port's gate sits beside its pin and
    # keeps the leaf net short, and the net between them becomes a trunk net on met3 and met4.
    set middle_net [[$buffer findITerm X] getNet]
    lappend sram_nets $middle_net
    foreach gate_pin [dict get $port_gates $macro] {
      set gate [$gate_pin getInst]
      set pin [lindex [loads_of [[$gate getFirstOutput] getNet]] 0]
      lassign [cell_centre [free_cell_near {*}[pin_location $pin]]] x y
      place_centered $gate $x $y
      lappend bank_insts $gate
    }
    dict lappend sram_pins $branch {*}$pins
    incr count
  }
  lappend sram_regions $branch
}

# The ungated sinks get a trunk of their own, so that they are clocked with the regions and their paths into the
# regions keep their hold margin.
set first [add_buffer clock_trunk_ungated_0 [expr {$bank_x + 27.0}] [expr {$pin_y + 35 * $row_height}] $bank_net \
  $ungated_sinks clock_trunk_ungated_0]
dict set stage_nets ungated [[$first findITerm X] getNet]
lappend bank_insts $first
set regions [concat $tree_regions $sram_regions]

# Move the other roots to their pins, each with a buffer that starts its local tree.
set test_nets {}
set test_inputs {}
foreach {clock name} {fwd_clk fwd bc_clk bc hclk hclk} {
  set port [$block findBTerm $clock]
  set mux [[lindex [[$port getNet] getITerms] 0] getInst]
  set mux_net [[$mux getFirstOutput] getNet]
  lassign [cell_centre [free_cell_near {*}[term_location $port]]] x y
  place_centered $mux $x $y
  set buffer [add_buffer clock_root_$name $x [expr {$y > $pin_y ? $y - $row_height : $y + $row_height}] $mux_net \
    [loads_of $mux_net] clock_tap_$name]
  lappend bank_insts $mux $buffer
  puts "clock_trunk: [$mux getName] and clock_root_$name placed at ([format %.0f $x], [format %.0f $y]) beside the $clock pin"

  # Bring test_clk to the moved mux through stages of its own, each no longer than the stage limit. Placement
  # knows test_clk only as a virtual clock and buffers its net as data (four buf_2 over 1,250 um in rt-5, which
  # put the forwarded clock's port registers 1.7 ns after the mean in the shift mode): those buffers go first.
  set test_pin [$mux findITerm A1]
  set removed [unbuffer $test_pin]
  if {$removed > 0} {
    puts "clock_trunk: $removed placement buffers taken off the test_clk path to [$mux getName]"
  }
  set test_net [$test_pin getNet]
  lappend test_inputs $test_net
  set test_driver [$test_net getFirstOutput]
  set start [free_cell_near {*}[pin_location $test_driver]]
  set end [free_cell_near {*}[pin_location $test_pin]]
  set distance [lindex [grid_distances [list $end]] $start]
  # Each branch takes two stages at least, so that the port registers of the three port clocks see test_clk at
  # about the same time in the shift mode: in rt-6 the hclk branch had one stage over 740 um, and its port
  # registers met test_clk 1.149 ns before the mean of all of them (the limit is 1.2 ns).
  if {$distance * $grid > 200.0} {
    set count [expr {max(2, int(ceil($distance * $grid / $stage_limit)))}]
    set points [lreverse [lrange [stage_points $end $start $count [expr {int(ceil($distance / double($count)))}]] 0 end-1]]
    lassign [pin_location $test_driver] x y
    set points [concat [list [free_cell_near [expr {$x + 10.0}] $y]] $points]
    set net $test_net
    set stage 0
    foreach point $points {
      lassign [cell_centre $point] x y
      set buffer [add_buffer clock_test_${name}_$stage $x $y $net [list $test_pin] clock_test_${name}_$stage]
      set net [[$buffer findITerm X] getNet]
      lappend bank_insts $buffer
      lappend test_nets $net
      incr stage
    }
    puts "clock_trunk: test_clk reaches [$mux getName] through $stage stages over [format %.0f [expr {$distance * $grid}]] um"
  }
}

# Each tap lies at the middle of its region's sinks (the centre of their bounding box, where the tree builder puts
# the root of its tree), or the nearest free place to it.
foreach region $regions {
  set loads [loads_of [dict get $stage_nets $region]]
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  dict set taps $region [free_cell_near $middle_x $middle_y]
  lassign [cell_centre [dict get $taps $region]] tap_x tap_y
  set first [[[dict get $stage_nets $region] getFirstOutput] getInst]
  dict set starts $region [free_cell_near {*}[pin_location [$first findITerm X]]]
  set distance [lindex [grid_distances [list [dict get $taps $region]]] [dict get $starts $region]]
  if {$distance < 0} {
    error "clock_trunk: region $region has no free path from its gate to its tap"
  }
  dict set distances $region $distance
  puts [format "clock_trunk: region %-7s %5d sinks, tap at (%.0f, %.0f), %.0f um from the bank" \
    $region [llength $loads] $tap_x $tap_y [expr {$distance * $grid}]]
}

# The stage length lays out the longest trunk in as few equal stages as the limit allows. Shorter trunks take as
# few stages as reach their taps, split evenly, and are brought up to the latest region afterwards.
set longest [tcl::mathfunc::max {*}[dict values $distances]]
set hop [expr {int(ceil($longest / ceil($longest * $grid / $stage_limit)))}]
puts "clock_trunk: stage length [format %.0f [expr {$hop * $grid}]] um, [format %.0f [expr {$longest * $grid}]] um to the farthest tap"

# Legalize the new cells and hold every trunk cell, so that neither the tree builder nor later steps move them.
source [file join [file dirname [info script]] padding.tcl]
proc hold_trunk {} {
  variable trunk_buffers
  variable padding_cells
  variable bank_insts
  detailed_placement
  foreach inst [concat $bank_insts {*}[dict values $trunk_buffers] {*}[dict values $padding_cells]] {
    $inst setPlacementStatus FIRM
  }
}

proc target_of {arrivals leaves} {
  variable late_regions
  set target 0.0
  dict for {region arrival} $arrivals {
    if {$region in $late_regions} continue
    set target [expr {max($target, $arrival + [dict get $leaves $region])}]
  }
  return $target
}

# Leaf delays of every region, with the spread of its sinks' arrivals.
proc region_leaves {} {
  lassign [leaf_delays] leaves spreads
  lassign [sram_leaves] sram_delays sram_spreads
  set leaves [dict merge $leaves $sram_delays]
  dict for {region delay} $leaves {
    dict set leaves $region [expr {$delay + [allowance $region]}]
  }
  return [list $leaves [dict merge $spreads $sram_spreads]]
}

# The slowest stage seen on the trunks of two stages or more.
proc slowest_stage {arrivals} {
  variable regions
  variable trunk_buffers
  set delays {}
  foreach region $regions {
    set buffers [dict get $trunk_buffers $region]
    if {[llength $buffers] > 1} {
      set first [late_arrival [[lindex $buffers 0] getName]/A]
      lappend delays [expr {([dict get $arrivals $region] - $first) / ([llength $buffers] - 1)}]
    }
  }
  return [tcl::mathfunc::max {*}$delays]
}

# Measure with propagated clocks, as after the tree step.
set ideal_clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { lappend ideal_clocks $clock }
}
set_propagated_clock [all_clocks]

# first trunks: the fewest stages that reach each tap
set trunk_buffers {}
set padding_cells {}
foreach region $regions {
  dict set stage_counts $region [hops_for [dict get $distances $region] $hop]
  dict set padding_cells $region {}
  build_trunk $region [dict get $stage_counts $region]
}

# Padding loads a stage's input and never a gate's output, so a trunk of one stage cannot be trimmed: three
# banks of one stage stayed 0.15 to 0.21 ns early after the trim (rt-10). Such a trunk takes a second stage
# wherever the free space has a point for it. Padding on the tap net instead, beside the stage in the gate bank,
# crowded global route there until antenna repair stopped (GRT-0232, cts-4h).
foreach region $regions {
  if {[dict get $stage_counts $region] > 1} continue
  remove_trunk $region
  if {[catch {build_trunk $region 2}]} {
    build_trunk $region 1
  } else {
    dict set stage_counts $region 2
  }
}
hold_trunk
set arrivals [tap_arrivals]
lassign [region_leaves] leaves spreads

# Bring every region up to the latest one: whole stages first, each worth about the 0.3 ns that a clkbuf_16 adds
# at ss without its wire, then load on the last trunk nets.
set target [target_of $arrivals $leaves]
set stage_step 0.3
puts "clock_trunk: [format %.3f [slowest_stage $arrivals]] ns a stage, latest region [format %.3f $target] ns at its sinks"
foreach region $regions {
  set short [expr {$target - [dict get $arrivals $region] - [dict get $leaves $region]}]
  set extra [expr {int(floor($short / $stage_step))}]
  if {$extra > 0} {
    remove_trunk $region
    dict incr stage_counts $region $extra
    build_trunk $region [dict get $stage_counts $region]
  }
}
hold_trunk
set arrivals [tap_arrivals]
lassign [sram_leaves] sram_delays sram_spreads
set leaves [dict merge $leaves $sram_delays]
set target [target_of $arrivals $leaves]

# The target is the latest region that carries no padding, so that padding can also come off.
proc padded_target {arrivals leaves} {
  variable padding_cells
  variable late_regions
  set target ""
  dict for {region arrival} $arrivals {
    if {[llength [dict get $padding_cells $region]] > 0 || $region in $late_regions} continue
    set sinks [expr {$arrival + [dict get $leaves $region]}]
    if {$target eq "" || $sinks > $target} { set target $sinks }
  }
  return [expr {$target eq "" ? [target_of $arrivals $leaves] : $target}]
}

# Each round corrects the padding by the delay that one cell was seen to add in that region. The second pass
# reads the leaf trees again on the padded trunk, since padding slows the last stage's input edge.
set sensitivities [dict create]
foreach region $regions {
  dict set sensitivities $region $padding_step
}
foreach pass {1 2} {
  if {$pass == 2} {
    lassign [region_leaves] leaves spreads
    set arrivals [tap_arrivals]
  }
  set target [padded_target $arrivals $leaves]
  puts "clock_trunk: pass $pass, target [format %.3f $target] ns at the sinks"
  for {set round 0} {$round < 6} {incr round} {
    set before $arrivals
    set changes {}
    foreach region $regions {
      set short [expr {$target - [dict get $arrivals $region] - [dict get $leaves $region]}]
      set change [expr {int(round(0.8 * $short / [dict get $sensitivities $region]))}]
      if {$change == 0 && abs($short) > 0.6 * [dict get $sensitivities $region]} {
        set change [expr {$short > 0 ? 1 : -1}]
      }
      if {$change > 0} {
        set change [add_padding $region $change]
      } elseif {$change < 0} {
        set change [remove_padding $region [expr {-$change}]]
      }
      dict set changes $region $change
    }
    if {[lsearch -not -exact [dict values $changes] 0] < 0} break
    hold_trunk
    set arrivals [tap_arrivals]
    foreach region $regions {
      set change [dict get $changes $region]
      set moved [expr {[dict get $arrivals $region] - [dict get $before $region]}]
      if {$change != 0 && $moved / $change > 0.002} {
        dict set sensitivities $region [expr {$moved / $change}]
      }
    }
  }
}
# Clock the enable flops late: delay cells between the root and their buffer bring them to the lead before the
# target. One cell is measured first, then the chain takes as many as the remaining delay needs.
set enable_pin "[[lindex [dict values $enable_flops] 0] getName]/CLK"
set enable_target [expr {$target - $enable_lead}]
set enable_chain {}
proc add_delay_cell {name x y} {
  variable delay_name
  variable enable_chain
  variable enable_buffer
  set block [ord::get_db_block]
  set input [[$enable_buffer findITerm A] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_name] $name]
  place_centered $cell $x $y
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$enable_buffer findITerm A] disconnect
  [$enable_buffer findITerm A] connect $output
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  lappend enable_chain $cell
  return $cell
}
estimate_parasitics -placement
set enable_before [late_arrival $enable_pin]
add_delay_cell clock_enable_delay_0 [expr {$core_left + 50.0}] $pin_y
estimate_parasitics -placement
set delay_step [expr {[late_arrival $enable_pin] - $enable_before}]
set count [expr {max(1, int(round(($enable_target - $enable_before) / $delay_step)))}]
for {set k 1} {$k < $count} {incr k} {
  add_delay_cell clock_enable_delay_$k [expr {$core_left + 50.0 + 6.0 * $k}] $pin_y
}
set bank_insts [concat $bank_insts $enable_chain]
hold_trunk
estimate_parasitics -placement
puts [format "clock_trunk: enable flops %.3f ns at the root, %d delay cells of %.3f ns, now %.3f ns against %.3f ns" \
  $enable_before [llength $enable_chain] $delay_step [late_arrival $enable_pin] $enable_target]

foreach region $regions {
  puts [format "clock_trunk: region %-7s %d stages, %2d padding cells, last stage %.3f ns, leaf %.3f ns, spread %.3f ns, sinks %.3f ns" \
    $region [dict get $stage_counts $region] [llength [dict get $padding_cells $region]] [dict get $arrivals $region] \
    [dict get $leaves $region] [dict get $spreads $region] [expr {[dict get $arrivals $region] + [dict get $leaves $region]}]]
}
if {[llength $ideal_clocks] > 0} {
  unset_propagated_clock $ideal_clocks
}

# Trunk nets take twice the width and spacing on met3 and met4.
set trunk_nets [concat [list $root_net [[$enable_buffer findITerm X] getNet] [[$late_buffer findITerm X] getNet]] $test_nets \
  $sram_nets [lmap cell $enable_chain {[$cell findITerm X] getNet}]]
foreach region $regions {
  set first [lindex [dict get $trunk_buffers $region] 0]
  lappend trunk_nets [[$first findITerm A] getNet]
  foreach buffer [dict get $trunk_buffers $region] {
    lappend trunk_nets [[$buffer findITerm X] getNet]
  }
}
set trunk_nets [lsort -unique $trunk_nets]
create_ndr -name clock_trunk -width {li1:met2 *1 met3:met4 *2 met5 *1} -spacing {li1:met2 *1 met3:met4 *2 met5 *1}
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

# Keep repair away from the trunk. The tap nets stay free, since the tree builder connects its roots to them.
# The nets from the test_clk port buffer to the first test stages are held too: repair sees them as data.
foreach net [concat $trunk_nets $test_inputs] {
  if {![string match clock_tap_* [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [concat $bank_insts {*}[dict values $trunk_buffers] {*}[dict values $padding_cells]] {
  if {[[$inst getMaster] getName] in [list $buffer_name $padding_name $delay_name]} { $inst setDoNotTouch 1 }
}
global_connect

# report the stage wire, the last hop to its tap included
set lengths {}
foreach region $regions {
  set buffers [dict get $trunk_buffers $region]
  set hops {}
  for {set k 0} {$k < [llength $buffers]} {incr k} {
    lassign [pin_location [[lindex $buffers $k] findITerm X]] x0 y0
    if {$k + 1 < [llength $buffers]} {
      lassign [pin_location [[lindex $buffers [expr {$k + 1}]] findITerm A]] x1 y1
    } else {
      lassign [cell_centre [dict get $taps $region]] x1 y1
    }
    lappend hops [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  if {abs([tcl::mathfunc::min {*}$hops] - $hop * $grid) > 0.05 * $hop * $grid ||
      abs([tcl::mathfunc::max {*}$hops] - $hop * $grid) > 0.05 * $hop * $grid} {
    puts "clock_trunk: region $region stage wire [lmap length $hops {format %.0f $length}] um"
  }
  set lengths [concat $lengths $hops]
}
set cells [llength [concat $bank_insts {*}[dict values $trunk_buffers] {*}[dict values $padding_cells]]]
puts [format "clock_trunk: %d trunk cells, %d trunk nets, stage wire %.0f to %.0f um after legalization" \
  $cells [llength $trunk_nets] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]

}
