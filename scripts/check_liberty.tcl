# Timing model against flat timing

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)
set model $::env(CHECK_LIB)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set kit [expr {[info exists ::env(KIT_VIEWS)] ? $::env(KIT_VIEWS) : "build/flow/kit"}]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Both sides come from one timer, one SPEF and one SDC, so they differ only by the model's rounding (5 ps
# digits), its linear load tables against the RC network, and its max-only output tables against flat min
# arrivals, which came to 3.4 ps at most. 10 ps stays well below what the check must see. At ff the 5% derates
# move setup and hold values by up to 0.11 ns, a counted port load moves output delays by up to 0.05 ns, and
# a port driver moves figures by up to 0.17 ns.
set tolerance 0.010
set misses 0

proc note {message} {
  global corner
  puts "check_liberty: $corner: $message"
}

proc miss {message} {
  global misses corner
  incr misses
  if {$misses <= 40} {
    puts "check_liberty: $corner: MISS $message"
  }
}

proc stop {message} {
  global corner
  puts "check_liberty: $corner: FAIL $message"
  exit 1
}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

foreach file [list $database $parasitics $model $sdc] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

# read the model
set constraint {}
set output {}
set tree {}
set capacitance {}
set pin ""
set group ""
set channel [open $model]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set kind ""
  } elseif {[regexp {^\s*(bus|bundle|cell)\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value] && $pin ne ""} {
    dict set capacitance $pin $value
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> transition]} {
    set group constraint
  } elseif {[regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> transition]} {
    set group cell
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set group ""
  } elseif {$group ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
  } elseif {$group ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
    set values [lmap value [split $values ,] {string trim $value}]
    if {$group eq "constraint" && [regexp {^(setup|hold)_(rising|falling)$} $kind -> check edge]} {
      dict set constraint [list $pin $related $check $edge $transition] [lindex $values 0]
    } elseif {$group eq "cell" && [regexp {^(rising|falling)_edge$} $kind -> edge]} {
      dict set output [list $pin $related $edge $transition] [list [lmap value [split $index ,] {string trim $value}] $values]
    } elseif {$group eq "cell" && [regexp {^(min|max)_clock_tree_path$} $kind -> side]} {
      dict set tree [list $pin $side $transition] [lindex $values 0]
    } else {
      stop "unexpected $kind table at pin $pin of $model"
    }
    set group ""
  }
}
close $channel
note "model [file tail $model]: [dict size $constraint] setup and hold values, [dict size $output] output tables,\
  [dict size $tree] clock tree values"
if {[dict size $constraint] == 0 || [dict size $output] == 0 || [dict size $tree] == 0} {
  stop "the model lacks setup and hold, output or clock tree arcs"
}

# Read the layout with the corner's views, and the grade's func constraints without the port drivers, which are
# added later. The port delays stay at the ideal clock edges (no ::clock_tree_built), since the margins below
# replace them.
if {![dict exists {ss_100C_1v60 1 tt_025C_1v80 1 ff_n40C_1v95 1} $corner]} {
  stop "unknown corner $corner"
}
read_liberty $cells/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/$sram.lib
read_db $database
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /
rename ::sta::set_driving_cell ::sta::driving_cell_command
catch {rename ::set_driving_cell {}}
set drivers {}
proc ::sta::set_driving_cell {args} {
  lappend ::drivers $args
}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[llength $drivers] == 0} {
  stop "$sdc sets no port driver, so the model's freedom from one cannot be shown"
}
note [format "flat timing of %s with %s and %s (core_clk %.3f ns), no port drivers (0 ns input transition)" $database \
  [file tail $parasitics] $sdc [get_property [get_clocks core_clk] period]]

set clocks [all_clocks]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach port $inputs {
  foreach clock $clocks {
    catch {unset_input_delay -clock $clock $port}
  }
}

# Data delay from each port at 0 ns, less the capture clock's latency, plus the library check (reversed for
# hold). This is the flat required time, taken from the clock edge without uncertainty, against the arrival.
proc margins {reach} {
  set found {}
  dict for {name ports} $reach {
    set clock [get_clocks $name]
    set ports [get_ports $ports]
    set_input_delay 0 -clock $clock $ports
    foreach port $ports {
      foreach check {setup hold} side {max min} {
        foreach transition {rise fall} {
          foreach end [find_timing_paths -${transition}_from $port -to $clock -path_delay $side \
              -group_path_count 50 -endpoint_path_count 1] {
            if {[$end is_output_delay]} continue
            set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set margin [ns [expr {$side eq "max" ? $arrival - $latency + [$end margin] : $latency + [$end margin] - $arrival}]]
            set key [list [get_full_name $port] $name $check $edge $transition]
            if {![dict exists $found $key] || $margin > [dict get $found $key]} {
              dict set found $key $margin
            }
          }
        }
      }
    }
    unset_input_delay -clock $clock $ports
  }
  return $found
}

# Latest and earliest arrival at each output, from each launching clock edge.
proc arrivals {} {
  global clocks outputs
  set found {}
  foreach clock $clocks {
    set name [get_name $clock]
    lassign [$clock waveform] rising falling
    foreach launch {rise fall} edge {rising falling} offset [list $rising $falling] {
      foreach transition {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -${launch}_from $clock -${transition}_to $outputs -path_delay $side \
              -group_path_count 100000 -endpoint_path_count 1] {
            if {![$end is_output_delay]} continue
            dict set found [list [get_full_name [$end pin]] $name $edge $transition] $side \
              [ns [expr {[$end data_arrival_time] - $offset}]]
          }
        }
      }
    }
  }
  return $found
}

# Earliest and latest clock latency of every register, as report_clock_latency gives it.
proc latencies {} {
  global clocks
  set found {}
  foreach clock $clocks {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 5 -clock $clock
    set report [sta::redirect_string_end]
    foreach transition {rise fall} {
      if {![regexp "$transition -> $transition\\s.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+)\\s+latency" $report -> early late]} {
        stop "cannot read the $transition latency of $name from report_clock_latency"
      }
      dict set found [list $name min $transition] $early
      dict set found [list $name max $transition] $late
    }
  }
  return $found
}

# Each port's own load from the SDC, which a top adds to the model pin's capacitance.
proc port_load {port} {
  sta::redirect_string_begin
  catch {report_net -digits 5 $port}
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[lindex $line 0] eq $port && [lrange $line 1 3] eq {output port pin}} {
      return [lindex $line 4]
    }
  }
  stop "cannot read the load of $port from report_net"
}

# linear in the load between table points, as OpenSTA reads a one-dimensional table
proc lookup {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$load <= [lindex $index $i+1]} break
  }
  set x1 [lindex $index $i]
  set x2 [lindex $index $i+1]
  set y1 [lindex $values $i]
  set y2 [lindex $values $i+1]
  expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}
}

proc derates {factor} {
  set_timing_derate -early $factor
  set_timing_derate -late $factor
  set_timing_derate -early -cell_delay $factor [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
  set_timing_derate -late -cell_delay $factor [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
}

# model value, flat value: name of the item and its difference
proc compare {what written expected} {
  global tolerance
  set difference [expr {$written - $expected}]
  if {abs($difference) > $tolerance} {
    miss [format "%s: model %.5f, flat %.5f ns (%+.3f)" $what $written $expected $difference]
  }
  return $difference
}

proc summary {what differences} {
  global tolerance
  if {[llength $differences] == 0} {
    miss "no $what compared"
    return
  }
  set worst [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} $differences] end]
  set over [llength [lmap value $differences {if {abs($value) <= $tolerance} continue; set value}]]
  note [format "%d %s, largest difference %+.4f ns, %d over %.3f ns" [llength $differences] $what $worst $over $tolerance]
}

# compare the setup and hold arcs with the derated flat margins
set start [clock seconds]
set reach {}
foreach clock $clocks {
  dict set reach [get_name $clock] [lmap port $inputs {get_full_name $port}]
}
set flat [margins $reach]
set differences {}
dict for {key value} $flat {
  lassign $key port clock check edge transition
  if {![dict exists $constraint $key]} {
    miss [format "%s %s %s at %s (%s): flat %.5f ns, no arc in the model" $port $check $edge $clock $transition $value]
    continue
  }
  lappend differences [compare "$port $check $edge at $clock ($transition)" [dict get $constraint $key] $value]
}
dict for {key value} $constraint {
  if {![dict exists $flat $key]} {
    miss "[join $key { }]: model $value ns, no flat path"
  }
}
summary "setup and hold values of [llength $inputs] inputs against derated flat timing" $differences
note "margins in [expr {[clock seconds] - $start}] s"

# Compare the clock-to-output tables and the clock tree arcs with flat timing at derate 1.0. The model's delay
# arcs carry no derate, and a top derates them like its own cells.
derates 1.0
set flat [arrivals]
set differences {}
set loads {}
dict for {key sides} $flat {
  lassign $key port clock edge transition
  if {![dict exists $output $key]} {
    miss [format "%s from %s (%s, %s): flat %.5f ns, no arc in the model" $port $clock $edge $transition [dict get $sides max]]
    continue
  }
  if {![dict exists $loads $port]} {
    dict set loads $port [expr {[port_load $port] + [dict get $capacitance $port]}]
  }
  lassign [dict get $output $key] index values
  set written [lookup $index $values [dict get $loads $port]]
  foreach side {max min} {
    lappend differences [compare "$port from $clock $edge ($transition, $side)" $written [dict get $sides $side]]
  }
}
dict for {key table} $output {
  if {![dict exists $flat $key]} {
    miss "[join $key { }]: no flat path to the output"
  }
}
summary "output delays of [dict size $loads] outputs (late and early) against flat timing at derate 1.0" $differences
set flat_tree [latencies]
set differences {}
dict for {key value} $tree {
  if {![dict exists $flat_tree $key]} {
    miss "[join $key { }]: model $value ns, no such clock"
    continue
  }
  lappend differences [compare "clock tree [join $key { }]" $value [dict get $flat_tree $key]]
}
summary "clock tree latencies against flat timing at derate 1.0" $differences
set undriven_outputs $flat
set undriven_tree $flat_tree

# Add the SDC's port drivers and compare the model with the driven figures, which it must not follow.
rename ::sta::set_driving_cell {}
rename ::sta::driving_cell_command ::sta::set_driving_cell
foreach arguments $drivers {
  set_driving_cell {*}$arguments
}
note "port drivers added: [join [lsort -unique [lmap arguments $drivers {lrange $arguments 0 3}]] {, }]"
set effects {}
set followed 0
dict for {key value} [arrivals] {
  if {![dict exists $undriven_outputs $key]} continue
  set effect [expr {[dict get $value max] - [dict get $undriven_outputs $key max]}]
  lappend effects $effect
  lassign [dict get $output $key] index values
  set written [lookup $index $values [dict get $loads [lindex $key 0]]]
  # A figure follows the drivers when it lies nearer the driven figure than the undriven one. A driver that
  # moves a figure by little more than the tolerance leaves both within it (1 of 663 at ff in so-4).
  if {abs($effect) > $tolerance && abs($written - [dict get $value max]) < abs($written - [dict get $undriven_outputs $key max])} {
    incr followed
  }
}
dict for {key value} [latencies] {
  set effect [expr {$value - [dict get $undriven_tree $key]}]
  lappend effects $effect
  if {abs($effect) > $tolerance && abs([dict get $tree $key] - $value) < abs([dict get $tree $key] - [dict get $undriven_tree $key])} {
    incr followed
  }
}
source constraints/common.sdc
set reach {}
foreach key [dict keys $constraint] {
  dict lappend reach [lindex $key 1] [lindex $key 0]
}
set driven [margins [dict map {clock ports} $reach {lsort -unique $ports}]]
dict for {key value} $driven {
  if {![dict exists $constraint $key]} continue
  set effect [expr {$value - [dict get $constraint $key]}]
  lappend effects $effect
}
set seen [llength [lmap effect $effects {if {abs($effect) <= $tolerance} continue; set effect}]]
set largest [tcl::mathfunc::max {*}[lmap effect $effects {expr {abs($effect)}}]]
note [format "the drivers move %d of %d figures by more than %.3f ns (up to %.3f ns), and the model follows %d of them" \
  $seen [llength $effects] $tolerance $largest $followed]
if {$seen == 0} {
  miss "the port drivers change no figure by more than the tolerance, so the model's freedom from them is not shown"
}
if {$followed > 0} {
  miss "$followed model figures follow the driven flat timing"
}

if {$misses > 0} {
  puts "check_liberty: $corner: FAIL $misses differences between [file tail $model] and flat timing"
  exit 1
}
puts "check_liberty: $corner: PASS [file tail $model] agrees with flat timing within $tolerance ns"
