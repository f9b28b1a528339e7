# Scan chain stitching

namespace eval scan_stitch {
  variable buffers {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
  variable inverters {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
  variable clock_gates {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$}
  variable domain_of_net
  array set domain_of_net {}
}

# Return {port NAME}, {pin ITERM} or {} for the driver of a net.
proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  return {}
}

# Follow a net back through buffers to the input port that drives it.
proc scan_stitch::source_port {net} {
  variable buffers
  while {$net ne "NULL"} {
    lassign [driver $net] kind from
    if {$kind eq "port"} { return $from }
    if {$kind ne "pin"} { return "" }
    set inst [$from getInst]
    if {![regexp $buffers [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Give {domain inversions} of a clock net, found at the root mux whose select is scan_mode. The domain is
# named by the port on the mux's functional input.
proc scan_stitch::clock_domain {net} {
  variable buffers
  variable inverters
  variable clock_gates
  variable domain_of_net
  if {[info exists domain_of_net($net)]} { return $domain_of_net($net) }

  lassign [driver $net] kind from
  if {$kind ne "pin"} {
    error "scan_stitch: clock net [$net getName] reaches [expr {$kind eq "port" ? "port $from" : "no driver"}] before a root mux"
  }
  set inst [$from getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__mux2i?_[0-9]+$} $master] && [source_port [[$inst findITerm S] getNet]] eq "scan_mode"} {
    set domain [source_port [[$inst findITerm A0] getNet]]
    if {$domain eq ""} { error "scan_stitch: root mux [$inst getName] takes no port on A0" }
    set result [list $domain [regexp {mux2i} $master]]
  } elseif {[regexp $buffers $master]} {
    set result [clock_domain [[$inst findITerm A] getNet]]
  } elseif {[regexp $inverters $master]} {
    lassign [clock_domain [[$inst findITerm A] getNet]] domain inversions
    set result [list $domain [expr {$inversions + 1}]]
  } elseif {[regexp $clock_gates $master]} {
    set result [clock_domain [[$inst findITerm CLK] getNet]]
  } else {
    error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
  }
  set domain_of_net($net) $result
  return $result
}

# Return the net on an instance pin, creating one if the pin is free.
proc scan_stitch::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# List the flops whose D pin a net reaches through buffers.
proc scan_stitch::data_loads {net} {
  variable buffers
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend found $inst
    } elseif {$pin eq "A" && [regexp $buffers [[$inst getMaster] getName]]} {
      lappend found {*}[data_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# Return the net behind a port's input buffer, or the port's own net if it has none.
proc scan_stitch::buffered_net {port} {
  variable buffers
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp $buffers [[$inst getMaster] getName]]} { return [[$inst findITerm X] getNet] }
  }
  return $net
}

# Create a cell 5 um inside the core beside a port's pin.
proc scan_stitch::port_cell {master name port} {
  set block [$port getBlock]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "scan_stitch: $name exists already" }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max([$pin_box xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Order units (lists of flops, placed by their first) along horizontal strips, alternating in direction.
proc scan_stitch::serpentine {units upward rightward} {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set strip_height [expr {max(10000.0, sqrt(3.0 * max(1.0, ($right - $left) * ($top - $bottom)) / [llength $units]))}]
  set keyed {}
  foreach unit $units x $xs y $ys {
    set strip [expr {int(($upward ? $y - $bottom : $top - $y) / $strip_height)}]
    set along [expr {($strip % 2 == 0) == $rightward ? $x - $left : $right - $x}]
    lappend keyed [list [expr {$strip * 1e8 + $along}] $unit]
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

proc scan_stitch::json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# find the scan flops and their clock domains
set domain_flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    if {![regexp $::scan_stitch::clock_gates [$master getName]]} { lappend unscanned [$inst getName] }
    continue
  }
  lassign [scan_stitch::clock_domain [[$inst findITerm CLK] getNet]] domain inversions
  if {$inversions % 2} { error "scan_stitch: [$inst getName] is clocked by inverted $domain" }
  dict lappend domain_flops $domain $inst
  set flop_domain($inst) $domain
}
set flop_total 0
dict for {domain flops} $domain_flops {
  puts "scan_stitch: $domain [llength $flops] scan flops"
  incr flop_total [llength $flops]
}
if {[llength $unscanned]} {
  puts "scan_stitch: [llength $unscanned] sequential cells without a scan input left out: [lrange $unscanned 0 9]"
}

# Pair each synchronizer's first stage with the flop that it feeds, so that no chain ends on a first stage and
# the first stage's output reaches nothing but its next stage.
set paired {}
set first_stages 0
foreach inst [dict keys [array get flop_domain]] {
  if {![string match */capture_q* [$inst getName]]} continue
  set next [scan_stitch::data_loads [[$inst findITerm Q] getNet]]
  if {[llength $next] != 1 || $flop_domain([lindex $next 0]) ne $flop_domain($inst)} {
    error "scan_stitch: synchronizer stage [$inst getName] feeds [llength $next] flops of its domain"
  }
  dict set paired $inst [lindex $next 0]
  dict set paired [lindex $next 0] ""
  incr first_stages
}
puts "scan_stitch: $first_stages synchronizer first stages kept beside their second stage"

# Order each domain by a serpentine over horizontal strips. The strip height sqrt(3 A / N) keeps the sum of
# vertical and horizontal steps near its least. Starting at the scan pins, the next domain is the one whose
# serpentine, run from any of its four corners, starts nearest the end of the last.
set units_of {}
foreach domain [dict keys $domain_flops] {
  set units {}
  foreach inst [dict get $domain_flops $domain] {
    if {![dict exists $paired $inst]} {
      lappend units [list $inst]
    } elseif {[dict get $paired $inst] ne ""} {
      lappend units [list $inst [dict get $paired $inst]]
    }
  }
  dict set units_of $domain $units
}
set here [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set here [list [$here xMin] [$here yMin]]
set sequence {}
while {[dict size $units_of] > 0} {
  set best {}
  dict for {domain units} $units_of {
    foreach upward {1 0} {
      foreach rightward {1 0} {
        set ordered [scan_stitch::serpentine $units $upward $rightward]
        lassign [[lindex $ordered 0 0] getLocation] x y
        set hop [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best eq "" || $hop < [lindex $best 0]} { set best [list $hop $domain $ordered] }
      }
    }
  }
  lassign $best hop domain ordered
  foreach unit $ordered {
    foreach inst $unit { lappend sequence [list $inst $domain [llength $unit]] }
  }
  set here [[lindex $ordered end end] getLocation]
  dict unset units_of $domain
  puts [format "scan_stitch: %s next, %.0f um from the last" $domain [expr {$hop / double($dbu)}]]
}

# Cut the sequence into chains of nearly equal length, never between the stages of a synchronizer.
set chains {}
set chain {}
set position 0
set waiting_second 0
foreach entry $sequence {
  lassign $entry inst domain unit_size
  lappend chain $inst
  incr position
  if {$waiting_second} {
    set waiting_second 0
  } elseif {$unit_size == 2} {
    set waiting_second 1
    continue
  }
  if {[llength $chains] < $chain_count - 1 && $position >= round(([llength $chains] + 1) * $flop_total / double($chain_count))} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# Stitch each chain from its scan_in port, with a lockup latch clocked by the launching domain's clock
# wherever the chain passes into another domain. The latch is transparent while that clock is low, so the
# next domain sees the bit half a test_clk period after its launch whatever the two trees' delays are.
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set gate_master [$db findMaster sky130_fd_sc_hd__and2_2]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_mode_net [scan_stitch::buffered_net [$block findBTerm scan_mode]]
set lockups {}
set described {}
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_stitch: ports scan_in\[$index\] or scan_out\[$index\] missing" }

  # buffer scan_in beside its pin
  set in_net [$scan_in getNet]
  if {[llength [$in_net getITerms]] > 0} { error "scan_stitch: scan_in\[$index\] already drives [llength [$in_net getITerms]] pins" }
  set input_buffer [scan_stitch::port_cell $buffer_master "scan_in_buffer_$index" $scan_in]
  [$input_buffer findITerm A] connect $in_net
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$input_buffer findITerm X] connect $previous_net

  set previous ""
  set cells {}
  set chain_lockups {}
  set chain_domains {}
  foreach inst $chain {
    set domain $flop_domain($inst)
    if {$previous ne "" && $domain ne $flop_domain($previous)} {
      set name "scan_lockup_${index}_[llength $chain_lockups]"
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      lappend chain_lockups [list $name $flop_domain($previous) $domain [$previous getName] [$inst getName]]
      lappend cells [list $name lockup $flop_domain($previous)]
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    if {[scan_stitch::source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      [$inst findITerm SCE] disconnect
      [$inst findITerm SCE] connect $scan_enable_net
      puts "scan_stitch: [$inst getName] scan enable moved to scan_en"
    }
    set previous_net [scan_stitch::pin_net $inst Q]
    set previous $inst
    lappend cells [list [$inst getName] flop $domain]
    if {[lsearch -exact $chain_domains $domain] < 0} { lappend chain_domains $domain }
  }

  # take the tie off scan_out
  set out_net [$scan_out getNet]
  if {[llength [$out_net getBTerms]] > 1} {
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $scan_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} { set used 1 }
    }
    if {!$used} {
      puts "scan_stitch: tie [$tie getName] removed from scan_out\[$index\]"
      odb::dbInst_destroy $tie
    }
  }

  # Drive scan_out from the last flop through an AND with scan_mode and a buffer beside the pin. The pin
  # then stays low in functional mode, as the tie held it.
  set gate [scan_stitch::port_cell $gate_master "scan_out_gate_$index" $scan_out]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated_net
  set output_buffer [scan_stitch::port_cell $buffer_master "scan_out_buffer_$index" $scan_out]
  [$output_buffer findITerm A] connect $gated_net
  [$output_buffer findITerm X] connect $out_net

  lappend lockups {*}$chain_lockups
  lappend described [list $index [llength $chain] $chain_domains $chain_lockups $cells]
  puts "scan_stitch: chain $index [llength $chain] flops, [join $chain_domains {, }], [llength $chain_lockups] lockup latches"
  incr index
}

# Walk every chain back from its scan_out port to check the stitch.
foreach entry $described {
  lassign $entry index length
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  while 1 {
    lassign [scan_stitch::driver $net] kind from
    if {$kind ne "pin"} break
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr flops
      set net [[$inst findITerm SCD] getNet]
    } elseif {$master eq "sky130_fd_sc_hd__dlxtn_1"} {
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp $::scan_stitch::buffers $master] || $master eq "sky130_fd_sc_hd__and2_2"} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$kind ne "port" || $from ne "scan_in\[$index\]" || $flops != $length} {
    error "scan_stitch: chain $index traced back to [expr {$kind eq "port" ? $from : "a $kind driver"}] over $flops flops, $length stitched"
  }
}
puts "scan_stitch: $flop_total flops in $chain_count chains, [llength $lockups] lockup latches, every chain traced back to its scan_in"

# Put the new cells on the supply nets.
global_connect

# write the chain description
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set path $::env(SCAN_CHAINS_FILE)
} else {
  set path $::env(RESULTS_DIR)/scan_chains.json
}
file mkdir [file dirname $path]
set out [open $path w]
puts $out "\{"
puts $out "  \"generated_by\": \"flow/scan_stitch.tcl\","
puts $out "  \"design\": [scan_stitch::json_string [$block getName]],"
puts $out "  \"chains\": \["
set last [expr {[llength $described] - 1}]
foreach entry $described {
  lassign $entry index length domains chain_lockups cells
  puts $out "    \{"
  puts $out "      \"index\": $index,"
  puts $out "      \"scan_in\": \"scan_in\[$index\]\","
  puts $out "      \"scan_out\": \"scan_out\[$index\]\","
  puts $out "      \"length\": $length,"
  puts $out "      \"domains\": \[[join [lmap domain $domains {scan_stitch::json_string $domain}] {, }]\],"
  set items {}
  foreach lockup $chain_lockups {
    lassign $lockup name from to after before
    lappend items "\{\"name\": [scan_stitch::json_string $name], \"from\": \"$from\", \"to\": \"$to\", \"after\": [scan_stitch::json_string $after], \"before\": [scan_stitch::json_string $before]\}"
  }
  puts $out "      \"lockups\": \[[join $items {, }]\],"
  puts $out "      \"cells\": \["
  set rows [lmap cell $cells {
    lassign $cell name kind domain
    format {        {"name": %s, "kind": "%s", "domain": "%s"}} [scan_stitch::json_string $name] $kind $domain
  }]
  puts $out [join $rows ",\n"]
  puts $out "      \]"
  puts $out "    \}[expr {$index < $last ? "," : ""}]"
}
puts $out "  \]"
puts $out "\}"
close $out
puts "scan_stitch: chains written to $path"
