# Routed trunk trim (the L outline)

# The trunk allowances leave each region's routed latest sink within about 0.1 ns of its estimate, and a padding
# cell is worth about twice as much routed as in the tree step's estimate: in rt-31 region 9 carried two cells more
# than in rt-29, its trunk routed 0.142 ns later, and its latest sink at 3.511 ns set core_clk insertion (limit
# 3.5 ns) while the median region's lay at 3.392 ns. So, before the fill cells go in, each region's latest sink is
# read on the extracted routes at ss, and a region later than the median region by more than the limit (ns) gives
# up trunk padding, as many cells of the routed step as its lateness, rounded up. The trunk net that loses the
# cells is routed again. flow/flow.mk runs this file for the outlines in ROUTE_TRIM_OUTLINES only.
#
# The extraction runs in a session of its own (flow/route_trunk_latest.tcl): extracted in this one, the routes
# stopped the detailed router with non-orthogonal wires (DRT-1010).
set ::routed_trim_limit 0.06
set ::routed_padding_step 0.071

# latest sinks on the extracted routes
set measure [file join [file dirname [info script]] route_trunk_latest.tcl]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set output [exec env TRIM_DB=$::env(RESULTS_DIR)/5_2_route.odb TRIM_SDC=$::env(RESULTS_DIR)/5_1_grt.sdc \
  $openroad -exit -no_init -threads 4 $measure 2>@1]
set latest [dict create]
set median ""
foreach line [split $output "\n"] {
  if {[regexp {^route_trunk_trim: region (\S+)\s+latest sink ([0-9.]+) ns$} $line -> region time]} {
    dict set latest $region $time
    puts $line
  } elseif {[regexp {^route_trunk_trim: routed, median region ([0-9.]+) ns} $line -> median]} {
    puts $line
  }
}
set regions [lsort -dictionary [dict keys $latest]]
if {[llength $regions] == 0 || $median eq ""} { error "route_trunk_trim: no routed latency read from $measure" }

# padding off the late regions
set block [ord::get_db_block]
set nets {}
foreach region $regions {
  set late [expr {[dict get $latest $region] - $median}]
  if {$late <= $::routed_trim_limit} continue
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^clock_padding_${region}_(\\d+)\$" [$inst getName] -> index]} { lappend cells [list $index $inst] }
  }
  set cells [lsort -integer -decreasing -index 0 $cells]
  set count [expr {min([llength $cells], int(ceil($late / $::routed_padding_step)))}]
  foreach entry [lrange $cells 0 [expr {$count - 1}]] {
    set cell [lindex $entry 1]
    set net [[$cell findITerm A] getNet]
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    if {$net ni $nets} { lappend nets $net }
  }
  puts [format "route_trunk_trim: region %s %.3f ns late against the median, %d of %d padding cells taken off" \
    $region $late $count [llength $cells]]
}
if {[llength $nets] == 0} {
  puts "route_trunk_trim: no region more than [format %.2f $::routed_trim_limit] ns late"
  return
}

# route the trimmed trunk nets again
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} { source $::env(FASTROUTE_TCL) }
global_route -start_incremental
foreach net $nets {
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_trim_drc.rpt -verbose 1]
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER \
    -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen \
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[env_var_exists_and_non_empty $variable]} { lappend arguments $flag $::env($variable) }
}
# A pin that lost its access point among the kept routes stops the router (DRT-1231 on u_counters/count_q[462]
# RESET_B in the first trial): its net is routed again too, and the router run again.
set log [file join $::env(LOG_DIR) 5_3_fillcell.tmp.log]
set seen_pins {}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route {*}$arguments} message]} break
  if {![string match *DRT-1231* $message] || $attempt >= 10} { error $message }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set rerouted {}
  foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin in $seen_pins} continue
    lappend seen_pins $pin
    set instance [$block findInst [file dirname $pin]]
    if {$instance eq "NULL"} { set instance [$block findInst [string map {\\ {}} [file dirname $pin]]] }
    if {$instance eq "NULL"} { error "route_trunk_trim: no instance for pin $pin" }
    set net [[$instance findITerm [file tail $pin]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend rerouted $net }
  }
  if {[llength $rerouted] == 0} { error $message }
  global_route -start_incremental
  foreach net $rerouted {
    puts "route_trunk_trim: [$net getName] routed again, a pin of it had no access point"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
}
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
foreach net $nets { $net setDoNotTouch 1 }
