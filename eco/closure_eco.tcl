# Closure ECO on the routed database

# Inputs come from the environment: ECO_IN (the hand-off copy of the routed database, whose net names match its
# SPEF), ECO_OUT, ECO_SPEF_SLOW and ECO_SPEF_FAST (that database's extracted parasitics), KIT_VIEWS.
set kit $::env(KIT_VIEWS)
set root [file join [file dirname [info script]] ..]
source $root/scripts/read_corners.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

# Read the routed wires' parasitics. They come from a session of their own, since extraction in this one leaves
# wires that the router refuses (DRT-1010, non-orthogonal wire). The SPEF names '|' as its divider.
foreach {corner file} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)] {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef -corner $corner $file
  sta::set_path_divider /
}

# Stop before any change if a loaded net lacks parasitics, since the repair would then judge it by nothing.
source $root/scripts/annotation.tcl
lassign [unannotated_nets] missing loaded
if {[llength $missing] > 0} {
  fail "[llength $missing] of $loaded loaded nets lack parasitics: [lrange $missing 0 9]"
}
puts "eco: all $loaded loaded nets annotated"

# Find the slow pins with a 10% margin on the 0.75 ns limit, at ss.
set_max_transition 0.675 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set report [sta::redirect_string_end]
set nets [dict create]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} continue
  set net [get_nets -of_objects [get_pins $pin]]
  set db_net [sta::sta_to_db_net $net]

  # Keep the trunk, the trees and every held net out: their loads and padding are set on purpose.
  if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch] || [string match clock_* [$db_net getName]]
      || [string match clknet_* [$db_net getName]]} {
    puts "eco: $pin $slew ns left alone, on clock or held net [$db_net getName]"
    continue
  }
  dict set nets [$db_net getName] $slew
}
puts "eco: [dict size $nets] signal nets to split"

# Split each net once: a buffer halfway to its far loads, sized by the extracted wire it takes over.
remove_fillers
global_route -start_incremental
set touched {}
set added {}
foreach name [dict keys $nets] {
  set db_net [$block findNet $name]
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} { fail "net $name has no driver" }
  lassign [$driver getAvgXY] found dx dy
  set loads {}
  set farthest 0
  foreach iterm [$db_net getITerms] {
    if {$iterm eq $driver || [$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $iterm $x $y $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  set far {}
  foreach load $loads {
    if {[lindex $load 3] > $farthest / 2.0} { lappend far $load }
  }
  set x [expr {($dx + [tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])) / 2.0}]
  set y [expr {($dy + [tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])) / 2.0}]
  sta::redirect_string_begin
  report_net -corner slow -digits 5 $name
  if {![regexp {Wire capacitance: ([0-9.]+)} [sta::redirect_string_end] -> wire]} {
    fail "no wire capacitance for $name"
  }
  set cell [expr {$wire > 0.15 ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]
  set pins [lmap load $far {string cat [[[lindex $load 0] getInst] getName] / [[[lindex $load 0] getMTerm] getName]}]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_split_[llength $added] \
    -net_name eco_split_net_[llength $added]]
  lappend added eco_split_[llength $added]
  lappend touched $name
  puts [format "eco: split %s (%.3f ns, %.1f fF of wire) with %s at (%.1f, %.1f) for %d loads" $name \
    [dict get $nets $name] [expr {$wire * 1000}] $cell [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $far]]
}

# Legalize the new buffers alone, then route the split nets again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental
puts "eco: [llength $added] buffers added, [llength $touched] nets to route again"

# Route, protect the new wires from antenna damage, fill and connect.
set route_args {-droute_end_iter 64 -verbose 1}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  detailed_route {*}$route_args
}
check_antennas
filler_placement [expr {[info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) \
  : "sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8"}]
global_connect
write_db $::env(ECO_OUT)
write_sdc [file rootname $::env(ECO_OUT)].sdc
puts "eco: wrote $::env(ECO_OUT)"
