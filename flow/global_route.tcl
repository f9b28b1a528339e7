# Global route settings

source [file join [file dirname [info script]] padding.tcl]

# Repair after global route with margins, since routed wires load the nets more than the estimate does.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 25
set ::env(HOLD_SLACK_MARGIN) 0.12
# Routed, a path through a weak driver in a crowded channel can read far less than after this repair: in rt-27 the
# SRAM read into m_axis_tdata[42] went from +0.207 ns here to -0.046 ns at sign-off at 90 MHz, its a21oi_2 taking
# 0.184 ns here and 0.56 ns routed, and rt-28's worst path from +0.12 to -0.124 ns. So setup is repaired to 0.4 ns.
# Sizing such drivers by rule ahead of the repair stopped it on EST-0104 (rt-29b, rt-29c), and after it slowed the
# gates ahead of them (rt-29a).
set ::env(SETUP_SLACK_MARGIN) 0.4

# Bound every signal wire to 500 um in that repair. Routed, the nets of 900 um that repair at placement had left
# between two buf_12 read 0.82 to 0.92 ns of slew at ss against 0.41 to 0.49 ns in the global-route estimate
# (runs/rt-4.rst), beyond what the slew margin covers. The stock helper takes no wire length.
proc ::repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."
  log_cmd repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -max_wire_length 500
  ::upsize_weak_drivers 0.45
}

# The slew at a weak driver's loads follows its wire's capacitance closely, and routed wire in crowded channels
# carries more coupling than the global-route estimate: in rt-5 an o21ai_1 at the SRAM channel (u_output/_1532_)
# read 0.523 ns here and 0.794 ns at sign-off, 52% more, beyond the 30% slew margin. So every driver of strength
# 0 or 1 whose loads see more than the given slew (ns; 0.45 is 60% of the 0.75 ns limit, and 1.52 times it is
# 0.68 ns) is sized up to the next strength. An outline whose channels are more crowded also lists strength 2 in
# WEAK_DRIVER_STRENGTHS. A driver that the screen has sized stays screened.
set ::screened_drivers [dict create]

proc ::weak_driver_slew {net} {
  set weak [expr {[info exists ::env(WEAK_DRIVER_STRENGTHS)] ? $::env(WEAK_DRIVER_STRENGTHS) : "0 1"}]
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { return {} }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  if {[$inst isDoNotTouch]} { return {} }
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> base strength]} { return {} }
  if {$strength ni $weak && ![dict exists $::screened_drivers [$inst getName]]} { return {} }
  if {[regexp {clk|dl|conb|diode|tap|fill|decap} $base]} { return {} }
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$value ne "" && $value > $slew} { set slew $value }
  }
  return [list $inst $base $strength $slew]
}

proc ::larger_strength {base strength} {
  set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
  foreach larger {2 4 6 8 12 16} {
    if {$larger <= $strength} continue
    set candidate ${base}_$larger
    if {[get_lib_cells -quiet */$candidate] eq ""} continue
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $candidate]} { set barred 1 }
    }
    if {!$barred} { return $candidate }
  }
  return ""
}

proc ::upsize_weak_drivers {limit} {
  set sized 0
  foreach net [[ord::get_db_block] getNets] {
    set entry [::weak_driver_slew $net]
    if {$entry eq "" || [lindex $entry 3] <= $limit} continue
    lassign $entry inst base strength
    set target [::larger_strength $base $strength]
    if {$target eq ""} continue
    if {[catch {replace_cell [$inst getName] $target} message]} {
      error "global_route: cannot size [$inst getName] to $target: $message"
    }
    dict set ::screened_drivers [$inst getName] 1
    incr sized
  }
  puts "global_route: $sized drivers over [format %.2f $limit] ns of slew sized up"
  return $sized
}

# Screen again after the timing repair, until no screened driver is over the limit. Its buffer removal can undo
# what repair_design buffered: in rt-24 it took out the buf_2 behind u_output/_1294_ (an a21oi_2), whose net then
# read 0.72 ns here, past the screen, and 0.841 ns at sign-off.
proc ::screen_weak_drivers {limit} {
  for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -global_routing
    if {[::upsize_weak_drivers $limit] == 0} break
  }
}

# Screen once more after antenna repair, since the incremental routes and the diodes move the estimate, and
# route what was sized. Fail the stage if a screened driver that has a larger strength is still over the limit.
proc ::check_weak_drivers {limit} {
  set rerouted 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    if {[::upsize_weak_drivers $limit] == 0} {
      global_route -end_incremental
      break
    }
    detailed_placement
    global_route -end_incremental
    set rerouted 1
  }
  if {$rerouted} {
    estimate_parasitics -global_routing
    write_guides $::env(RESULTS_DIR)/route.guide
  }
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    set entry [::weak_driver_slew $net]
    if {$entry eq "" || [lindex $entry 3] <= $limit} continue
    lassign $entry inst base strength slew
    set line [format "global_route: %s (%s_%s) drives %s at %.3f ns" [$inst getName] $base $strength [$net getName] $slew]
    if {[::larger_strength $base $strength] eq ""} {
      puts "$line, at its largest strength"
      continue
    }
    puts $line
    incr over
  }
  if {$over > 0} {
    error "global_route: $over screened drivers over [format %.2f $limit] ns of slew after global route"
  }
  puts "global_route: no screened driver over [format %.2f $limit] ns of slew that can be sized up"
}

# Global route can take an SRAM branch's long net round the macros: in rt-10 the net from one macro's buffer to
# its two port gates came out with 0.323 pF against 0.206 pF for its twin, and its SRAM clock pins 0.2 ns later
# than the branch's others and later than every register. A branch whose latest SRAM clock pin comes after the
# latest register clock pin gives up trunk padding (about 0.02 ns a cell at ss) until it would not.
proc ::trim_sram_branches {} {
  set block [ord::get_db_block]
  set latest 0.0
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time < 1e6 && $time > $latest} { set latest $time }
  }
  set step 0.021
  foreach region {2 3 4 5} {
    set sram_latest 0.0
    foreach inst [$block getInsts] {
      if {![string match u_lb[expr {$region - 2}]/u_sram_*/u_macro [$inst getName]]} continue
      foreach port {clk0 clk1} {
        set time [get_property [get_pins [$inst getName]/$port] arrival_max_rise]
        if {$time ne "" && $time > $sram_latest} { set sram_latest $time }
      }
    }
    set cells {}
    foreach inst [$block getInsts] {
      if {[regexp "^clock_padding_sram${region}_(\\d+)\$" [$inst getName] -> index]} { lappend cells [list $index $inst] }
    }
    set cells [lsort -integer -decreasing -index 0 $cells]
    set excess [expr {$sram_latest - $latest}]
    set count [expr {$excess > 0 ? min([llength $cells], int(ceil($excess / $step))) : 0}]
    foreach entry [lrange $cells 0 [expr {$count - 1}]] {
      set cell [lindex $entry 1]
      set net [[$cell findITerm A] getNet]
      $net setDoNotTouch 0
      $cell setDoNotTouch 0
      odb::dbInst_destroy $cell
      $net setDoNotTouch 1
    }
    puts [format "global_route: SRAM branch %d latest pin %.3f ns, latest register %.3f ns, %d of %d padding cells taken off" \
      $region $sram_latest $latest $count [llength $cells]]
  }
  estimate_parasitics -global_routing
}

# Release the nets that were held through the repair (the test_clk path to the clock muxes, see
# flow/post_cts.tcl, and the SRAM read stubs), which antenna repair must be able to give a diode: in rt-7 it
# stopped on a read stub that it may not touch (ODB-0373). Nothing after antenna repair inserts cells.
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    # Read the constraints again, so that the port budgets count from the mean clock arrival of this estimate, as
    # at sign-off, and not from the one that the tree step found on placement parasitics.
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_mode]
    estimate_parasitics -global_routing
    ::trim_sram_branches
    ::orfs_repair_timing_helper {*}$args
    ::screen_weak_drivers 0.45
    set released 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr released
      }
    }
    puts "global_route: $released held nets released after repair"
  }
}

# scan_mode is a constant in both modes, so timing sees no slew on its net to the clock muxes, the reset
# bypasses and the scan_out gates, and nothing repairs it. It is left free for the repair after global route.
unset_case_analysis [get_ports scan_mode]

# Keep 10% of each layer's tracks in reserve, not the platform's 20%: with 20% a few routing cells at the
# SRAMs' top edges and in the output port's channel overflow by one track (runs/rt-2.rst), at 14% usage
# overall.
set_global_routing_layer_adjustment met1-met4 0.1

# An outline that sets SRAM_EDGE_FULL_TRACKS keeps no track reserve at all. Along the SRAMs' top and bottom
# edges the macro leaves one or two vertical tracks in a routing cell, and the 10% reserve rounds a single track
# down to none: in rt-23 four such cells overflowed by one track (read stubs of u_lb2/u_sram_even at its top
# edge, the upper row's write side), where rt-20 and rt-22 had routed the same placement with none. Taking the
# reserve off those cells alone (set_global_routing_region_adjustment) multiplied the layers' resources seventyfold
# in the router's report and overflowed in 61 places.
if {[info exists ::env(SRAM_EDGE_FULL_TRACKS)] && $::env(SRAM_EDGE_FULL_TRACKS)} {
  set_global_routing_layer_adjustment met1-met4 0.0
  puts "global_route: no track reserve on this outline"
}
