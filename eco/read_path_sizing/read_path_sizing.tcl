# Read path sizing on the routed database

# Each session runs one step, named by ECO_STEP: size, access, route, then check for the input and for the
# result. The router keeps the design that it first reads in a session, so pin access, routing and the rule
# check each need a session of their own. The other inputs come from the environment: ECO_IN (the routed
# database), ECO_OUT, ECO_DIR (the step databases), ECO_SPEF_SLOW and ECO_SPEF_FAST (ECO_IN's extracted
# parasitics, made in a session of their own), ECO_SDC (the grade's functional constraints) and KIT_VIEWS.
set step $::env(ECO_STEP)
set root [file normalize [file join [file dirname [info script]] ..]]
set folder $::env(ECO_DIR)
set changes $folder/changes.tcl
set started [clock seconds]

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

proc progress {message} {
  puts [format "eco: %s %4d s %s" $::step [expr {[clock seconds] - $::started}] $message]
}

proc clock_like {net} {
  set name [$net getName]
  expr {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [string match clock_* $name] || [string match clknet_* $name]}
}

# Rule check in the box around the sized cells' nets, as the router sees its rules.
if {$step eq "check"} {
  set database $::env(ECO_CHECK_DB)
  source $changes
  read_db $database
  set_routing_layers -signal met1-met4 -clock met3-met4
  set report $folder/check_drc_[file rootname [file tail $database]].rpt
  drt::check_drc -output_file $report -box $box
  set count [regexp -all -line {^\s*violation type:} [read [set channel [open $report]]]]
  close $channel
  progress "$count marked by the rule check in $database within $box (database units)"
  exit 0
}

# Find pin access with every net in place.
if {$step eq "access"} {
  read_db $folder/placed.odb
  set_routing_layers -signal met1-met4 -clock met3-met4
  pin_access
  write_db $folder/access.odb
  progress "wrote $folder/access.odb"
  exit 0
}

if {$step eq "route"} {
  source $changes
  read_db $folder/access.odb
  set block [ord::get_db_block]
  set_routing_layers -signal met1-met4 -clock met3-met4

  # Record every other net's wire as stored, to compare after routing.
  proc wire_encoding {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set encoding {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend encoding [$wire getOpcode $i] [$wire getData $i]
    }
    return $encoding
  }
  set kept [dict create]
  set clock_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set kept [$net getName] [wire_encoding $net]
    if {[clock_like $net]} { incr clock_count }
  }
  progress "[dict size $kept] other nets recorded, $clock_count of them clock, trunk or held"

  # Read the router's patches from a wire's encoding. The path walk leaves them out and the decoder gives them
  # only by reference. A RECT (14) holds the box corners' offsets from the last point (x 4, y 5) on the current
  # layer, which a path (0), short or junction (1, 2) or via (7, 8) sets. On rt-27 this gives the decoder's own
  # layer and point for every one of the 3,163 patches.
  set layer_ids [dict create]
  foreach layer [[ord::get_db_tech] getLayers] { dict set layer_ids [$layer getId] $layer }
  set tech_vias [dict create]
  foreach via [[ord::get_db_tech] getVias] { dict set tech_vias [$via getId] $via }
  set block_vias [dict create]
  foreach via [$block getVias] { dict set block_vias [$via getId] $via }
  proc wire_patches {wire} {
    set patches {}
    set states {}
    set x 0
    set y 0
    set layer NULL
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      set op [expr {[$wire getOpcode $i] & 0x1f}]
      set data [$wire getData $i]
      switch -- $op {
        0 { set layer [dict get $::layer_ids $data] }
        1 - 2 { lassign [lindex $states $data] x y layer }
        4 { set x $data }
        5 { set y $data }
        7 - 8 {
          set via [dict get [expr {$op == 7 ? $::block_vias : $::tech_vias}] $data]
          set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
        14 {
          lappend patches [list $layer [expr {$x + $data}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
            [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
          lappend states [list $x $y $layer] [list $x $y $layer] [list $x $y $layer]
          incr i 3
        }
      }
      lappend states [list $x $y $layer]
    }
    return $patches
  }

  # The router, started afresh on a routed database, revisits every net that its own check marks or whose pins
  # it reaches differently, and rewires parts of them: it marks met3 jogs of the trunk nets (Metal Spacing), it
  # rewired trunk stages in eco-2, and on rt-27 it stops on a reset pin with no access point (DRT-1231) with no
  # change made at all. So each other routed net, patches included, is copied into special wiring of its own and
  # marked special, which the router treats like the power grid and never rips up. Its wire is detached
  # meanwhile, since the router writes an empty wire over a special net, and its guides are kept aside, since
  # the router reads the guides of special nets too and stops on them (DRT-0218).
  set fixed {}
  set patch_count 0
  set kept_guides [dict create]
  set kept_wires [dict create]
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $shape]} {
        set item [odb::dbWirePathShape_shape_get $shape]
        if {[$item isVia]} {
          set point [odb::dbWirePathShape_point_get $shape]
          set via [expr {[$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getVia]}]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          set box_shape [$item getBox]
          odb::dbSBox_create $swire [odb::dbWirePathShape_layer_get $shape] [$box_shape xMin] [$box_shape yMin] \
            [$box_shape xMax] [$box_shape yMax] NONE
        }
      }
    }
    foreach patch [wire_patches $wire] {
      odb::dbSBox_create $swire {*}$patch NONE
      incr patch_count
    }
    set guides {}
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide_box xMin] [$guide_box yMin] \
        [$guide_box xMax] [$guide_box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set kept_guides [$net getName] $guides
    $net clearGuides
    dict set kept_wires [$net getName] $wire
    $wire detach
    $net setSpecial
    lappend fixed $net
  }
  progress "[llength $fixed] other nets fixed for the route, with $patch_count patches"

  # Route the sized cells' nets, on the access points of the access step.
  set drc_report $folder/route_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -no_pin_access
  set violations 0
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [read [set channel [open $drc_report]]]]
    close $channel
  }
  progress "detailed route done, $violations violations left"

  # Give the other nets back their wires and guides.
  foreach net $fixed {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    [dict get $kept_wires [$net getName]] attach $net
    foreach entry [dict get $kept_guides [$net getName]] {
      lassign $entry layer via x1 y1 x2 y2 congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }

  # Check that every other net is as it was, and that the routed nets have wires.
  set changed {}
  dict for {name encoding} $kept {
    if {[wire_encoding [$block findNet $name]] ne $encoding} { lappend changed $name }
  }
  if {[llength $changed] > 0} {
    fail "the router changed [llength $changed] other nets: [lrange $changed 0 9]"
  }
  foreach name [dict keys $rerouted] {
    if {[[$block findNet $name] getWire] eq "NULL"} { fail "$name was not routed" }
  }
  progress "no other net changed, the clock and trunk nets among them"

  # Check antennas. A repair would place diodes, which this step does not legalize, so a violation stops it.
  set antenna_nets [check_antennas]
  progress "$antenna_nets antenna violations"

  # Fill, connect and write.
  filler_placement [expr {[info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) \
    : "sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8"}]
  global_connect
  write_db $::env(ECO_OUT)
  progress "wrote $::env(ECO_OUT)"
  if {$violations > 0 || $antenna_nets > 0} {
    fail "$violations routing violations ($drc_report), $antenna_nets antenna violations"
  }
  exit 0
}

if {$step ne "size"} {
  fail "ECO_STEP must be size, access, route or check, not $step"
}

source $root/scripts/read_corners.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "constraints/func_90.sdc"}]
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set slow_slew [expr {[info exists ::env(ECO_SLOW_SLEW)] ? $::env(ECO_SLOW_SLEW) : 0.2}]
file mkdir $folder

proc read_parasitics {} {
  foreach {corner file} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)] {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    read_spef -corner $corner $file
    sta::set_path_divider /
  }
}

# Read the parasitics, and stop if a loaded net lacks them.
read_parasitics
source $root/scripts/annotation.tcl
lassign [unannotated_nets] missing loaded
if {[llength $missing] > 0} {
  fail "[llength $missing] of $loaded loaded nets lack parasitics: [lrange $missing 0 9]"
}
progress "all $loaded loaded nets annotated"

# Time the layout as sign-off does: the SDC read from the checkout's root on the built tree, propagated clocks,
# on-chip variation, and the parasitics read again so that the port loads reach the nets.
set ::clock_tree_built 1
cd $root
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
set_cmd_units -time ns -capacitance fF

# Sum, over the setup endpoints below the margin, of what each lacks.
proc shortfall {} {
  set total 0.0
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::margin] {
    set total [expr {$total + $::margin - [sta::time_sta_ui [$end slack]]}]
  }
  return $total
}

proc electrical_violations {} {
  set count 0
  foreach kind {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -no_line_splits
    incr count [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
  }
  return $count
}

proc worst_hold {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

proc failing_ends {limit} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    lappend ends [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
  }
  return $ends
}

# The next two strengths of a cell's function in the library.
proc larger_cells {base strength} {
  set found {}
  foreach larger {2 4 6 8 12 16} {
    if {$larger <= $strength || [llength $found] == 2} continue
    if {[get_lib_cells -quiet */${base}_$larger] ne ""} { lappend found ${base}_$larger }
  }
  return $found
}

# Weak drivers on an endpoint's worst path: strength 2 or less, with more than the slow slew at their output, on
# no clock, trunk or held net.
proc weak_drivers {endpoint} {
  set found {}
  set path [find_timing_paths -to [get_pins $endpoint] -path_delay max]
  foreach pin [[$path path] pins] {
    if {[sta::is_clock $pin] || [get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> base strength] || $strength > 2} continue
    if {[regexp {clk|dly|dlygate|conb|diode|tap|fill|decap|probe|lpflow} $base]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $::slow_slew} continue
    if {[$inst isDoNotTouch]} {
      progress "$name ($master) left alone, held"
      continue
    }
    set held {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [clock_like $net]} { lappend held [$net getName] }
    }
    if {[llength $held] > 0} {
      progress "$name ($master) left alone, on clock or held nets $held"
      continue
    }
    set cells [larger_cells $base $strength]
    if {[llength $cells] > 0} { lappend found [list $name $master $slew $cells] }
  }
  return $found
}

# Size up one weak driver at a time, the one that removes most of the shortfall, while the worst hold slack stays
# at or above its own and no slew, capacitance or fanout limit is newly broken. A tie goes to the smaller cell.
set original [dict create]
set sized [dict create]
set before_ends [failing_ends $margin]
set start_shortfall [shortfall]
set start_hold [worst_hold]
set start_electrical [electrical_violations]
progress [format "%d setup endpoints below %.3f ns (%.4f ns short), worst hold %.4f ns, %d electrical violations" \
  [llength $before_ends] $margin $start_shortfall $start_hold $start_electrical]
foreach entry $before_ends {
  progress [format "  %s %.4f ns" {*}$entry]
}
set current $start_shortfall
for {set round 1} {$round <= 10 && $current > 0.0} {incr round} {
  set tried [dict create]
  set best {}
  set best_shortfall $current
  foreach entry [failing_ends $margin] {
    foreach driver [weak_drivers [lindex $entry 0]] {
      lassign $driver name master slew cells
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      foreach cell $cells {
        replace_cell $name $cell
        set value [shortfall]
        set hold [worst_hold]
        set electrical [electrical_violations]
        replace_cell $name $master
        set verdict [expr {$hold < min(0.0, $start_hold) ? "hold" : $electrical > $start_electrical ? "limits" : ""}]
        progress [format "  round %d: %s %s -> %s (slew %.3f ns) leaves %.4f ns short, hold %.4f ns %s" $round $name \
          $master $cell $slew $value $hold $verdict]
        if {$verdict eq "" && $value < $best_shortfall - 0.001} {
          set best [list $name $master $cell]
          set best_shortfall $value
        }
      }
    }
  }
  if {$best eq ""} break
  lassign $best name master cell
  replace_cell $name $cell
  if {![dict exists $original $name]} { dict set original $name $master }
  dict set sized $name $cell
  set current $best_shortfall
  progress [format "round %d: %s sized %s -> %s, %.4f ns short" $round $name $master $cell $current]
}

set after_ends [failing_ends $margin]
foreach entry $after_ends {
  progress [format "  still below the margin: %s %.4f ns" {*}$entry]
}
set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_after < 0.0} {
  fail [format "sizing leaves a worst setup slack of %.4f ns, %d endpoints below %.3f ns" $worst_after \
    [llength $after_ends] $margin]
}
if {[dict size $sized] == 0} {
  fail "no weak driver to size on [llength $before_ends] endpoints"
}
progress [format "%d cells to size, worst setup %.4f ns, worst hold %.4f ns by the extracted wires" \
  [dict size $sized] $worst_after [worst_hold]]

# Take the box for the rule check: the sized cells' nets' pins with 20 um about them, in database units.
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
dict for {name cell} $sized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach pin [$net getITerms] {
      set pin_box [$pin getBBox]
      lappend xs [$pin_box xMin] [$pin_box xMax]
      lappend ys [$pin_box yMin] [$pin_box yMax]
    }
  }
}
set reach [expr {20 * $dbu}]
set box [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]

# Put the cells back, so that the incremental global route sees each change.
dict for {name master} $original {
  replace_cell $name $master
}
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
set adjustment [expr {[info exists ::env(SRAM_EDGE_FULL_TRACKS)] && $::env(SRAM_EDGE_FULL_TRACKS) ? 0.0 : 0.1}]
set_global_routing_layer_adjustment met1-met4 $adjustment
global_route -start_incremental
dict for {name cell} $sized {
  replace_cell $name $cell
}

# Find each sized cell the nearest free spot, within 60 um, where no other net's met1 or via to met1 comes within
# met1 spacing of its signal pins. The route step holds every other net, so a pin under another net's met1 would
# have no way out: on rt-27 the legalizer put u_output/_1393_ under two long met1 wires and the router was left
# with five shorts. The cell's own nets are rerouted, so their wires do not count. The tie cells keep the
# flow's one site of padding (flow/padding.tcl).
proc clear_spot {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set reach [expr {60 * $::dbu}]
  set window [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x0 + $width + $reach}] [expr {$y0 + $height + $reach}]]
  lassign $window wx1 wy1 wx2 wy2
  set own [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set own [[$iterm getNet] getName] 1 }
  }

  # Take the signal pins' boxes in the cell's own coordinates, widened by the met1 spacing.
  set spacing [[[ord::get_db_tech] findLayer met1] getSpacing]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_box [$mterm getBBox]
    lappend pins [list [expr {[$pin_box xMin] - $spacing}] [expr {[$pin_box yMin] - $spacing}] \
      [expr {[$pin_box xMax] + $spacing}] [expr {[$pin_box yMax] + $spacing}]]
  }

  # Collect the other cells, with the tie cells' padding, and the hard blockages, which the legalizer keeps out of.
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set obstacles {}
  foreach other [$::block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $wx1 || [$other_box xMin] >= $wx2 || [$other_box yMax] <= $wy1 || [$other_box yMin] >= $wy2} continue
    set pad [expr {[[$other getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
    lappend obstacles [list [expr {[$other_box xMin] - $pad}] [$other_box yMin] [expr {[$other_box xMax] + $pad}] [$other_box yMax]]
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set blockage_box [$blockage getBBox]
    lappend obstacles [list [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]
  }

  # Collect the other nets' met1 and the vias that land on it.
  set wires {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $own [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $shape]} {
        set item [odb::dbWirePathShape_shape_get $shape]
        set layer [[odb::dbWirePathShape_layer_get $shape] getName]
        if {$layer ne "met1" && !([$item isVia] && $layer eq "met2")} continue
        set item_box [$item getBox]
        if {[$item_box xMax] <= $wx1 || [$item_box xMin] >= $wx2 || [$item_box yMax] <= $wy1 || [$item_box yMin] >= $wy2} continue
        lappend wires [list [$item_box xMin] [$item_box yMin] [$item_box xMax] [$item_box yMax]]
      }
    }
  }

  # Try the row sites in order of distance.
  set candidates {}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y < $wy1 || $row_y + $height > $wy2} continue
    set site [$row getSpacing]
    set last [expr {$row_x + ([$row getSiteCount] * $site) - $width}]
    for {set x [expr {$row_x + max(0, ($wx1 - $row_x) / $site) * $site}]} {$x <= min($last, $wx2 - $width)} {incr x $site} {
      lappend candidates [list [expr {abs($x - $x0) + abs($row_y - $y0)}] $x $row_y [$row getOrient]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    set clear 1
    foreach obstacle $obstacles {
      lassign $obstacle ox1 oy1 ox2 oy2
      if {$ox2 > $x && $ox1 < $x + $width && $oy2 > $y && $oy1 < $y + $height} {
        set clear 0
        break
      }
    }
    # A row in MX flips the pins about the cell's middle.
    foreach pin $pins {
      if {!$clear} break
      lassign $pin px1 py1 px2 py2
      if {$orient eq "MX"} { lassign [list [expr {$height - $py2}] [expr {$height - $py1}]] py1 py2 }
      foreach wire $wires {
        lassign $wire ox1 oy1 ox2 oy2
        if {$ox2 > $x + $px1 && $ox1 < $x + $px2 && $oy2 > $y + $py1 && $oy1 < $y + $py2} {
          set clear 0
          break
        }
      }
    }
    if {$clear} { return [list $x $y $orient $distance] }
  }
  return {}
}

set origins [dict create]
dict for {name cell} $sized {
  set inst [$block findInst $name]
  dict set origins $name [$inst getLocation]
  set spot [clear_spot $inst]
  if {$spot eq ""} { fail "no free spot within 60 um of $name" }
  lassign $spot x y orient distance
  $inst setOrient $orient
  $inst setLocation $x $y
  progress [format "%s placed at (%.2f, %.2f) %s, %.2f um from its site" $name [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $orient [expr {double($distance) / $dbu}]]
}

# Check the placement with every other cell locked: the legalizer must leave the sized cells where they are.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $sized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set chosen [dict create]
dict for {name cell} $sized {
  dict set chosen $name [[$block findInst $name] getLocation]
}
source $root/flow/padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name cell} $sized {
  if {[[$block findInst $name] getLocation] ne [dict get $chosen $name]} {
    fail "the legalizer moved $name from [dict get $chosen $name] to [[$block findInst $name] getLocation]"
  }
  lassign [dict get $origins $name] x0 y0
  lassign [[$block findInst $name] getLocation] x y
  progress [format "%s %s -> %s moved %.2f um" $name [dict get $original $name] $cell \
    [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]]
}

# Take the wires off the sized cells' nets and route them globally.
set rerouted [dict create]
dict for {name cell} $sized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set rerouted [$net getName] 1
  }
}
global_connect
global_route -end_incremental
progress "[dict size $rerouted] nets to route again: [dict keys $rerouted]"

# Write the placed database and the changes for the later steps.
write_db $folder/placed.odb
set channel [open $changes w]
puts $channel [list set original $original]
puts $channel [list set sized $sized]
puts $channel [list set rerouted $rerouted]
puts $channel [list set box $box]
close $channel
progress "wrote $folder/placed.odb and $changes"
