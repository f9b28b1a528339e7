# Clock tree figures

# Inputs come from the environment: CLOCK_DB, CLOCK_CORNER, CLOCK_MODE, CLOCK_PARASITICS (placement,
# global_routing or a SPEF file) and optionally CLOCK_SDC. Run from the project root.
set database $::env(CLOCK_DB)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss_100C_1v60"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]
set kit [expr {[info exists ::env(KIT_VIEWS)] ? $::env(KIT_VIEWS) : "build/flow/kit"}]
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/$mode.sdc"}]

set insertion_limit 3.5
set skew_limit 0.6
set gate_limit 1.2
set share_limit 90.0
set fwd_insertion_limit 3.0
set fwd_skew_limit 0.5

set passed 0
set failed 0
set rows {}

proc record {item value limit verdict {note ""}} {
  global passed failed rows
  if {$verdict eq "FAIL"} { incr failed } else { incr passed }
  lappend rows [list $item $value $limit $verdict $note]
  puts [format "clock_report: %-34s %10s %10s  %-4s %s" $item $value $limit $verdict $note]
}

proc check_max {item value limit {note ""}} {
  if {$value eq ""} {
    record $item "-" [format %.3f $limit] FAIL "cannot be computed $note"
    return
  }
  record $item [format %.3f $value] [format "<= %.3f" $limit] [expr {$value <= $limit + 1e-9 ? "PASS" : "FAIL"}] $note
}

proc figure {item value {note ""}} {
  if {$value eq ""} {
    record $item "-" "" FAIL "cannot be computed $note"
  } else {
    record $item [format %.3f $value] "" INFO $note
  }
}

# Arrival of the rising edge, midway between the early and late paths (the derates cancel).
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc pin_slew {pin} {
  set slew [get_property $pin slew_max]
  return [expr {$slew eq "" ? 0.0 : $slew}]
}

# Walk a clock tree from a net: every pin met, the register clock pins, and the gate each sink is behind.
proc walk_tree {net gate} {
  upvar tree tree
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend tree pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    dict lappend tree pins $pin
    set cell [get_cells [$inst getName]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match *mux* [get_property $cell ref_name]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        walk_tree [$output getNet] $gate
      }
    } elseif {[get_property $cell is_clock_gate]} {
      # A gate behind a regional gate (an SRAM port gate) is no regional gate itself.
      dict lappend tree [expr {$gate eq "" ? "gates" : "port_gates"}] $inst
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        walk_tree [$output getNet] $inst
      }
    } elseif {[get_property $pin is_register_clock]} {
      dict lappend tree sinks [list $pin $gate [get_property $cell is_macro] [$net getName] [$inst getName]]
    } else {
      dict lappend tree others $pin
    }
  }
}

proc clock_tree {port} {
  set block [ord::get_db_block]
  set tree [dict create pins {} sinks {} gates {} port_gates {} others {}]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $tree
  }
  set root [[lindex [[$bterm getNet] getITerms] 0] getInst]
  dict lappend tree pins [get_pins [$root getName]/[[[lindex [[$bterm getNet] getITerms] 0] getMTerm] getName]]
  walk_tree [[$root getFirstOutput] getNet] ""
  return $tree
}

# The -clock_path limits and the design limit that the SDC, and the files it sources, set by set_max_transition.
proc sdc_slew_limits {file} {
  set limits [dict create]
  set text [read [set channel [open $file]]]
  close $channel
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^source\s+(\S+)$} $line -> sourced] && [file exists $sourced]} {
      set limits [dict merge $limits [sdc_slew_limits $sourced]]
    }
    if {![regexp {^set_max_transition\s+(.*)$} $line -> arguments]} continue
    regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> value
    if {[string match *-clock_path* $arguments]} {
      if {[regexp {get_clocks\s+\{?([^\]\}]+)} $arguments -> names]} {
        foreach name $names { dict set limits clock_path,$name $value }
      } else {
        dict set limits clock_path,* $value
      }
    } elseif {[string match *current_design* $arguments]} {
      dict set limits design $value
    }
  }
  return $limits
}

if {[catch {
  puts "clock_report: $database, corner $corner, mode $mode, parasitics $parasitics"

  # load the corner
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
    estimate_parasitics -$parasitics
  } else {
    read_spef $parasitics
  }
  set block [ord::get_db_block]

  # trees from each clock pin
  set core [clock_tree core_clk]
  set fwd [clock_tree fwd_clk]
  puts "clock_report: core_clk tree has [llength [dict get $core sinks]] sinks behind [llength [dict get $core gates]] regional gates and [llength [dict get $core port_gates]] gates below them"
  if {[llength [dict get $core others]] > 0} {
    puts "clock_report: core_clk reaches non-clock pins: [lrange [lmap pin [dict get $core others] {get_full_name $pin}] 0 9]"
  }

  # share of core flops behind a regional gate
  set flops 0
  set gated 0
  foreach sink [dict get $core sinks] {
    lassign $sink pin gate macro
    if {$macro} continue
    incr flops
    if {$gate ne ""} { incr gated }
  }
  if {$flops > 0} {
    set share [expr {100.0 * $gated / $flops}]
    record "core flops behind a gate (%)" [format %.2f $share] [format ">= %.1f" $share_limit] \
      [expr {$share >= $share_limit ? "PASS" : "FAIL"}] "$gated of $flops"
  } else {
    record "core flops behind a gate (%)" "-" [format ">= %.1f" $share_limit] FAIL "cannot be computed, no core flops"
  }

  if {$mode eq "func"} {
    # core_clk insertion and skew. The enable flops are clocked ahead of the leaves by design (a delay chain
    # from the root, flow/clock_trunk.tcl), so they count for insertion but not for skew. Each drives its gate's GATE pin, through buffers and hold delay cells that
    # repair may have added.
    set root_nets [lsort -unique [lmap gate [dict get $core gates] {[[$gate findITerm CLK] getNet] getName}]]
    set enable_flops {}
    foreach gate [dict get $core gates] {
      set driver [[[$gate findITerm GATE] getNet] getFirstOutput]
      while {[regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)[0-9a-z]*_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      lappend enable_flops [[$driver getInst] getName]
    }
    set latest ""
    set earliest ""
    set insertion ""
    foreach sink [dict get $core sinks] {
      lassign $sink pin gate macro net instance
      set time [arrival $pin]
      if {$time eq ""} {
        set insertion ""
        set latest ""
        puts "clock_report: no clock arrival at [get_full_name $pin]"
        break
      }
      if {$insertion eq "" || $time > $insertion} { set insertion $time; set latest_pin $pin }
      if {$net in $root_nets || $instance in $enable_flops} continue
      if {$latest eq "" || $time > $latest} { set latest $time }
      if {$earliest eq "" || $time < $earliest} { set earliest $time; set earliest_pin $pin }
    }
    check_max "core_clk insertion (ns)" $insertion $insertion_limit \
      [expr {$insertion eq "" ? "" : [get_full_name $latest_pin]}]
    check_max "core_clk skew, both legs (ns)" [expr {$latest eq "" ? "" : $latest - $earliest}] $skew_limit \
      [expr {$latest eq "" ? "" : "earliest [get_full_name $earliest_pin]"}]

    # arrival at each regional gate
    set gates [lsort -dictionary -index 0 [lmap gate [dict get $core gates] {list [$gate getName] $gate}]]
    if {[llength $gates] == 0} {
      check_max "regional gate CLK arrival (ns)" "" $gate_limit "no regional gate found"
    }
    foreach entry $gates {
      set gate [lindex $entry 1]
      check_max "gate [regsub {/u_cell$} [$gate getName] {}] CLK (ns)" \
        [arrival [get_pins [$gate getName]/CLK]] $gate_limit
    }

    # trunk latency at each tap (the far end of the last trunk stage's net), with the arrivals below it
    set names [lmap net [get_nets -quiet clock_tap_*] {get_full_name $net}]
    set taps [lsort -dictionary [lsearch -all -inline -not -regexp $names {_(fwd|bc|hclk)$}]]
    if {[llength $taps] == 0} {
      figure "trunk latency (ns)" "" "no clock_tap_* nets, so no planned trunk"
    }
    foreach name $taps {
      set net [$block findNet $name]
      set latency [tcl::mathfunc::max {*}[lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? 0.0 : [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]}
      }]]
      set tree [dict create pins {} sinks {} gates {} port_gates {} others {}]
      walk_tree $net ""
      set times [lmap sink [dict get $tree sinks] {arrival [lindex $sink 0]}]
      set label [regsub {^clock_tap_} $name {}]
      if {[regexp {^sram([0-9]+)$} $label -> region]} {
        set label "region $region SRAMs"
      } elseif {$label ne "ungated"} {
        set label "region $label"
      }
      set item "trunk latency, $label (ns)"
      if {[llength $times] == 0 || "" in $times} {
        figure $item "" "no arrival below $name"
        continue
      }
      figure $item $latency [format "sinks %.3f to %.3f, %d pins" \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }

    # fwd_clk insertion and skew
    set times {}
    foreach sink [dict get $fwd sinks] {
      lappend times [arrival [lindex $sink 0]]
    }
    if {[llength $times] == 0 || "" in $times} {
      check_max "fwd_clk insertion (ns)" "" $fwd_insertion_limit
      check_max "fwd_clk skew (ns)" "" $fwd_skew_limit
    } else {
      check_max "fwd_clk insertion (ns)" [tcl::mathfunc::max {*}$times] $fwd_insertion_limit "[llength $times] sinks"
      check_max "fwd_clk skew (ns)" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $fwd_skew_limit
    }
    set slew_trees {core_clk fwd_clk bc_clk hclk}
    set other_trees {bc_clk hclk}
  } else {
    set slew_trees {core_clk fwd_clk bc_clk hclk test_clk}
    set other_trees {test_clk}
  }

  # insertion and skew of the other trees, for the record
  foreach port $other_trees {
    set times [lmap sink [dict get [clock_tree $port] sinks] {arrival [lindex $sink 0]}]
    if {[llength $times] == 0 || "" in $times} {
      figure "$port insertion (ns)" ""
    } else {
      figure "$port insertion (ns)" [tcl::mathfunc::max {*}$times] "[llength $times] sinks"
      figure "$port skew (ns)" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    }
  }

  # slew at every pin of every tree, against the SDC's limit for clock paths
  set limits [sdc_slew_limits $sdc_file]
  foreach port $slew_trees {
    set limit ""
    set source "design limit"
    foreach key [list clock_path,$port clock_path,*] {
      if {[dict exists $limits $key]} {
        set limit [dict get $limits $key]
        set source "set_max_transition -clock_path"
        break
      }
    }
    if {[dict exists $limits design] && ($limit eq "" || [dict get $limits design] < $limit)} {
      set limit [dict get $limits design]
    }
    set pins [dict get [clock_tree $port] pins]
    if {[llength $pins] == 0} {
      record "$port clock slew (ns)" "-" "" FAIL "cannot be computed, no tree"
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set slew [pin_slew $pin]
      if {$slew > $worst} { set worst $slew; set worst_pin $pin }
    }
    if {$limit eq ""} {
      figure "$port clock slew (ns)" $worst "no limit in $sdc_file"
    } else {
      check_max "$port clock slew (ns)" $worst $limit "[llength $pins] pins, $source, worst [get_full_name $worst_pin]"
    }
  }
} message]} {
  puts "clock_report: ERROR $message"
  incr failed
}

puts "clock_report: $corner $mode"
puts [format "%-34s %10s %10s  %-4s" item value limit verdict]
foreach row $rows {
  lassign $row item value limit verdict note
  puts [format "%-34s %10s %10s  %-4s" $item $value $limit $verdict]
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
