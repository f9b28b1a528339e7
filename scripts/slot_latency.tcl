# Slot latency with routed delays

set corner ss_100C_1v60
set database [expr {[info exists ::env(SLOT_DB)] ? $::env(SLOT_DB) : "build/handoff/valemount_des.odb"}]
set spef [expr {[info exists ::env(SLOT_SPEF)] ? $::env(SLOT_SPEF) : "build/handoff/valemount_des_$corner.spef"}]
set bench_logs [expr {[info exists ::env(SLOT_BENCH_LOGS)] ? $::env(SLOT_BENCH_LOGS) \
  : "build/signoff/valemount_des/bench/run.test=workload,seed=*.log"}]
set sdc [expr {[info exists ::env(SLOT_SDC)] ? $::env(SLOT_SDC) : "constraints/func.sdc"}]
set grade [expr {[info exists ::env(SLOT_GRADE)] ? $::env(SLOT_GRADE) : 75}]
set kit [expr {[info exists ::env(KIT_VIEWS)] ? $::env(KIT_VIEWS) : "build/flow/kit"}]
set limit 360.0

proc fail {message} {
  puts "slot_latency: FAIL $message"
  exit 1
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# latest arrival at a pin over the edges given
proc latest {pin {edges {rise fall}}} {
  set times {}
  foreach edge $edges {
    set time [get_property $pin arrival_max_$edge]
    if {$time eq "" || abs($time) > 1e6} {
      fail "no arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  return [tcl::mathfunc::max {*}$times]
}

proc earliest_clock {pin} {
  set time [get_property $pin arrival_min_rise]
  if {$time eq "" || abs($time) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    fail "expected one cell $pattern, found [llength $cells]"
  }
  return $cells
}

proc register_clock {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

# The crossing from the register that launches into the first stage: its delay from the launching clock pin, the
# setup time at the stage, and the two clock pins.
proc crossing {stage_pattern} {
  set stage [one_cell $stage_pattern]
  set data [get_pins -of_objects $stage -filter "name == D"]
  set starts [get_fanin -to $data -startpoints_only -flat]
  if {[llength $starts] != 1 || ![get_property [lindex $starts 0] is_register_clock]} {
    fail "[get_full_name $data] is not reached from exactly one register ([lmap pin $starts {get_full_name $pin}])"
  }
  set launch [lindex $starts 0]
  set ends [find_timing_paths -to $data -path_delay max]
  if {[llength $ends] == 0} {
    fail "no timed path to [get_full_name $data]"
  }
  set setup [ns [[lindex $ends 0] margin]]
  set delay [expr {[latest $data] - [latest $launch rise]}]
  set stage_clock [register_clock $stage]
  if {$stage_clock eq ""} {
    fail "[get_full_name $stage] has no register clock pin"
  }
  return [list $launch $data $stage_clock $delay $setup]
}

# load the slow corner with the routed parasitics, then the grade's constraints, whose port delays follow the
# propagated clocks
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    fail "$file is missing (make handoff writes the database and SPEF)"
  }
}
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cells/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $database
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# check that every loaded net has its parasitics
source [file join [file dirname [info script]] annotation.tcl]
lassign [unannotated_nets] missing loaded
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded nets lack parasitics in $spef: [lrange $missing 0 9]"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks core_clk] period]
if {![string is double -strict $grade] || abs(1000.0 / $period - $grade) > 0.1} {
  fail [format "grade %s MHz does not match core_clk at %.3f ns in %s" $grade $period $sdc]
}
puts [format "slot_latency: grade %s MHz, core_clk %.3f ns from %s" $grade $period $sdc]

# bench figure, from runs at the same period
set logs [lsort [glob -nocomplain $bench_logs]]
if {[llength $logs] == 0} {
  fail "no workload log matches $bench_logs (the sign-off command's bench writes them)"
}
set bench ""
foreach log $logs {
  set text [read [set channel [open $log]]]
  close $channel
  if {![regexp -line {^\[\s*[0-9.]+ ns\] test workload seed \d+: core ([0-9.]+) ns,} $text -> bench_period]} {
    fail "$log does not give its core_clk period"
  }
  if {abs($bench_period - $period) > 0.0005} {
    fail [format "%s ran core_clk at %.3f ns, not at the grade's %.3f ns" $log $bench_period $period]
  }
  set figures [regexp -all -inline -line {^FIGURE slot_latency_ns (\S+)$} $text]
  if {[llength $figures] != 2 || ![string is double -strict [lindex $figures 1]]} {
    fail "$log has no single readable FIGURE slot_latency_ns line"
  }
  if {![regexp -line {^BENCH PASS$} $text]} {
    fail "$log has no BENCH PASS line, so its figure does not count"
  }
  set value [lindex $figures 1]
  puts [format "slot_latency: %s at core_clk %.3f ns gives %s ns" [file tail $log] $bench_period $value]
  if {$bench eq "" || $value > $bench} { set bench $value }
}

# The limit may be tightened from the environment, for example to see the check fail, but never loosened.
if {[info exists ::env(SLOT_LIMIT_NS)]} {
  if {![string is double -strict $::env(SLOT_LIMIT_NS)] || $::env(SLOT_LIMIT_NS) > $limit} {
    fail "SLOT_LIMIT_NS must be a number of at most $limit, not '$::env(SLOT_LIMIT_NS)'"
  }
  set limit $::env(SLOT_LIMIT_NS)
}

# fwd_clk insertion at the flops that take phy_rx_ and at the toggle flop
set rx_clocks {}
set rx_ends 0
foreach pin [get_fanout -from [get_ports {phy_rx_data[*] phy_rx_valid}] -endpoints_only -flat] {
  incr rx_ends
  set clock [register_clock [get_cells -of_objects $pin]]
  if {$clock ne ""} { lappend rx_clocks $clock }
}
set rx_clocks [lsort -unique $rx_clocks]
if {[llength $rx_clocks] == 0} {
  fail "phy_rx_ reaches no flop"
}
set rx_insertion [tcl::mathfunc::max {*}[lmap pin $rx_clocks {latest $pin rise}]]
puts [format "slot_latency: fwd_clk insertion at the %d flops behind phy_rx_ (%d endpoints) %.3f ns" [llength $rx_clocks] $rx_ends $rx_insertion]

# The bench runs without delays but does count the cycles of each crossing: the wait for the first synchronizer
# edge, over the phases that its detuned clocks sweep, and both stages. A metastable miss needs an arrival right at
# an edge, where that wait is close to zero, so it does not lengthen the worst case. What the bench leaves out is
# the delay of the toggle and of the request into their first stages, so those paths are added with their setup.

# toggle into core_clk
lassign [crossing u_slot/u_toggle_sync/capture_q*] toggle_launch toggle_data toggle_stage toggle_delay toggle_setup
set toggle_insertion [latest $toggle_launch rise]
puts [format "slot_latency: toggle %s, clock %.3f ns, to %s in %.3f ns, setup %.3f ns" [get_full_name $toggle_launch] \
  $toggle_insertion [get_full_name $toggle_data] $toggle_delay $toggle_setup]
set fwd_insertion [expr {max($rx_insertion, $toggle_insertion)}]

# request into bc_clk
lassign [crossing u_framer/u_request_sync/capture_q*] request_launch request_data request_stage request_delay request_setup
puts [format "slot_latency: request %s to %s in %.3f ns, setup %.3f ns" [get_full_name $request_launch] \
  [get_full_name $request_data] $request_delay $request_setup]

# Take the core_clk skew from the toggle stage to the request flop, late against early, since the zero-delay bench
# clocks both at the same instant.
set core_skew [expr {[latest $request_launch rise] - [earliest_clock $toggle_stage]}]
puts [format "slot_latency: core_clk at the request flop %.3f ns, at the toggle stage %.3f ns" \
  [latest $request_launch rise] [earliest_clock $toggle_stage]]

# bc_clk pin to phy_tx_, the launching flop's clock included
set outputs [find_timing_paths -to [get_ports {phy_tx_data[*] phy_tx_valid}] -path_delay max -group_path_count 100 -endpoint_path_count 1]
if {[llength $outputs] != 9} {
  fail "expected 9 timed phy_tx_ outputs, found [llength $outputs]"
}
set clock_to_output 0.0
foreach end $outputs {
  if {[get_name [$end target_clk]] ne "bc_clk"} {
    fail "[get_full_name [$end pin]] is timed against [get_name [$end target_clk]], not bc_clk"
  }
  set arrival [ns [$end data_arrival_time]]
  if {$arrival > $clock_to_output} { set clock_to_output $arrival; set worst_output [get_full_name [$end pin]] }
}
puts [format "slot_latency: bc_clk to %s %.3f ns (bc_clk at the request stage %.3f ns, not credited)" \
  $worst_output $clock_to_output [earliest_clock $request_stage]]

# add up
set rows [list \
  [list "bench worst, zero delay" $bench] \
  [list "fwd_clk insertion" $fwd_insertion] \
  [list "toggle path and setup" [expr {$toggle_delay + $toggle_setup}]] \
  [list "core_clk skew, toggle stage to request" $core_skew] \
  [list "request path and setup" [expr {$request_delay + $request_setup}]] \
  [list "bc_clk to phy_tx_" $clock_to_output]]
set total 0.0
foreach row $rows {
  lassign $row item value
  puts [format "slot_latency: %-40s %8.3f ns" $item $value]
  set total [expr {$total + $value}]
}
set verdict [expr {$total <= $limit ? "PASS" : "FAIL"}]
puts [format "slot_latency: %-40s %8.3f ns, limit %.1f ns, %s (grade %s MHz)" "slot latency with routed delays" $total \
  $limit $verdict $grade]
puts [format "FIGURE slot_latency_routed_ns %.1f" $total]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
