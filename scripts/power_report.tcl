# Power by group and unit

set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set corner $::env(POWER_CORNER)
set out $::env(POWER_OUT)
set kit [expr {[info exists ::env(KIT_VIEWS)] ? $::env(KIT_VIEWS) : "build/flow/kit"}]
set sdc_file [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/func.sdc"}]
set sram_constant_mw [expr {[info exists ::env(POWER_SRAM_MW)] ? $::env(POWER_SRAM_MW) : 8.0}]
set unannotated_limit 2.0

proc fail {text} {
  global corner
  puts "power_report: FAIL $corner: $text"
  exit 1
}

proc progress {text} {
  global corner
  puts "power_report: $corner: $text"
  flush stdout
}

# read the corner
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set activities {}
foreach item [split $::env(POWER_ACTIVITY) ","] {
  lassign [split $item "="] name file
  lappend activities $name $file
}
foreach file [concat [list $database $spef $sdc_file $cells/sky130_fd_sc_hd__$corner.lib \
                        $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib] [dict values $activities]] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_liberty $cells/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $database
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set period [get_property [get_clocks core_clk] period]
progress [format "read %s, %s and %s (core_clk %.3f ns)" [file tail $database] [file tail $spef] $sdc_file $period]

# The activity was simulated at the period that POWER_PERIOD gives, which the constraints must share.
if {[info exists ::env(POWER_PERIOD)] && abs($::env(POWER_PERIOD) - $period) > 0.0005} {
  fail [format "core_clk is %.3f ns in %s, the simulations ran at %s ns" $period $sdc_file $::env(POWER_PERIOD)]
}

# Sort every instance into one group. SRAMs and clock gates are found by their Liberty cell, sequential cells
# by a register clock pin, and the clock network by a walk over the clock nets.
proc is_sequential {inst} {
  global sequential_masters
  set master [[$inst getMaster] getName]
  if {![info exists sequential_masters($master)]} {
    set sequential_masters($master) 0
    foreach port [get_lib_pins -quiet */$master/*] {
      if {[get_property $port is_register_clock]} { set sequential_masters($master) 1 }
    }
  }
  return $sequential_masters($master)
}

proc is_clock_pin {iterm} {
  global clock_ports
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists clock_ports($key)]} {
    set port [get_lib_pins -quiet */$key]
    set clock_ports($key) [expr {$port ne "" && [get_property $port is_register_clock]}]
  }
  return $clock_ports($key)
}

proc is_clock_gate {inst} {
  global gate_masters
  set master [[$inst getMaster] getName]
  if {![info exists gate_masters($master)]} {
    set gate_masters($master) [get_property [sta::find_instance [$inst getName]] is_clock_gate]
  }
  return $gate_masters($master)
}

# Fill, tap and decap cells have no signal pin. Their leakage is the design total less the logic cells, and it
# is booked to the combinational group and the top level.
set logic {}
set physical 0
foreach inst [$block getInsts] {
  set signal 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { set signal 1; break }
  }
  if {$signal} { lappend logic $inst } else { incr physical }
}

set group_of {}
foreach inst $logic {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sky130_sram_* $name]} {
    dict set group_of [$inst getName] sram
  } elseif {[is_clock_gate $inst]} {
    dict set group_of [$inst getName] clock
  } elseif {[is_sequential $inst]} {
    dict set group_of [$inst getName] sequential
  }
}

# walk back from every clock sink to find the clock roots and the tree cells
set clock_nets {}
set pending {}
foreach inst $logic {
  set group [expr {[dict exists $group_of [$inst getName]] ? [dict get $group_of [$inst getName]] : ""}]
  if {$group eq ""} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[is_clock_pin $iterm] || ($group eq "clock" && [[$iterm getMTerm] getName] eq "CLK")} {
      lappend pending [$iterm getNet]
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set cell [sta::find_instance [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set inputs {A}
  } elseif {[string match *mux2* $master]} {
    set inputs {A0 A1}
  } elseif {[is_clock_gate $inst]} {
    set inputs {CLK}
  } else {
    continue
  }
  dict set group_of [$inst getName] clock
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $inputs && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# walk forward to add the loads on clock nets that lead to no sink, such as padding
set pending [dict keys $clock_nets]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $group_of [$inst getName]]} continue
    dict set group_of [$inst getName] clock
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $clock_nets [[$output getNet] getName]]} {
        dict set clock_nets [[$output getNet] getName] 1
        lappend pending [[$output getNet] getName]
      }
    }
  }
}

set counts {sram 0 clock 0 sequential 0 combinational 0}
foreach inst $logic {
  if {![dict exists $group_of [$inst getName]]} {
    dict set group_of [$inst getName] combinational
  }
  dict incr counts [dict get $group_of [$inst getName]]
}
set srams [dict get $counts sram]
if {$srams == 0} {
  fail "no SRAM instance found"
}
progress "groups: [join [lmap {group count} $counts {string cat "$group $count"}] {, }] logic instances, $physical physical, [dict size $clock_nets] clock nets"

# signal pins of the design, to be annotated from the simulation
set pins {}
foreach inst $logic {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend pins [$bterm getName]
}

# power of each instance with one activity
proc analyse {activity file} {
  global pins block logic physical group_of counts srams sram_constant_mw unannotated_limit out corner
  set density {}
  set duty {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    lassign [split $line "\t"] pin rate high
    dict set density $pin $rate
    dict set duty $pin $high
  }
  close $source

  # annotate every pin, and count the ones that the simulation did not see
  set missing {}
  foreach pin $pins {
    set object [sta::find_pin $pin]
    if {$object eq "NULL" || $object eq ""} {
      set object [sta::get_port_pin [get_ports -quiet $pin]]
    }
    # The database escapes brackets in names and the dump does not.
    set key [string map {\\ {}} $pin]
    if {![dict exists $density $key]} {
      lappend missing $pin
      continue
    }
    sta::set_power_pin_activity $object [dict get $density $key] [dict get $duty $key]
  }
  set share [expr {100.0 * [llength $missing] / [llength $pins]}]
  progress [format "%s: %d of %d pins annotated, %.2f%% not" $activity [expr {[llength $pins] - [llength $missing]}] \
              [llength $pins] $share]
  if {$share > $unannotated_limit} {
    fail [format "%s: %.2f%% of pins not annotated (limit %.1f%%), first %s" $activity $share $unannotated_limit \
            [lrange $missing 0 4]]
  }

  # sum the instances by group and by top-level unit
  set scene [sta::cmd_scene]
  set groups {}
  set units {}
  foreach group {sram clock sequential combinational} {
    dict set groups $group {0.0 0.0 0.0 0.0}
  }
  foreach inst $logic {
    set name [$inst getName]
    set power [sta::instance_power [sta::find_instance $name] $scene]
    set group [dict get $group_of $name]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top level"}]
    if {![dict exists $units $unit]} {
      dict set units $unit {0 0.0 0.0 0.0 0.0}
    }
    set sums [dict get $groups $group]
    dict set groups $group [lmap sum $sums value $power {expr {$sum + 1e3 * $value}}]
    lassign [dict get $units $unit] cells internal switching leakage total
    lassign $power add_internal add_switching add_leakage add_total
    dict set units $unit [list [incr cells] [expr {$internal + 1e3 * $add_internal}] \
                            [expr {$switching + 1e3 * $add_switching}] [expr {$leakage + 1e3 * $add_leakage}] \
                            [expr {$total + 1e3 * $add_total}]]
  }
  set design [expr {1e3 * [lindex [sta::design_power $scene] 3]}]
  set logic_total 0.0
  foreach {group sums} $groups {
    set logic_total [expr {$logic_total + [lindex $sums 3]}]
  }
  set remainder [expr {$design - $logic_total}]
  if {!($design > 0.0) || $remainder < -0.001 * $design} {
    fail [format "%s: the logic cells sum to %.3f mW, the design to %.3f mW" $activity $logic_total $design]
  }
  set sums [dict get $groups combinational]
  dict set groups combinational [lreplace $sums 2 3 [expr {[lindex $sums 2] + $remainder}] [expr {[lindex $sums 3] + $remainder}]]
  if {![dict exists $units "top level"]} {
    dict set units "top level" {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $units "top level"] cells internal switching leakage total
  dict set units "top level" [list [expr {$cells + $physical}] $internal $switching [expr {$leakage + $remainder}] \
                                [expr {$total + $remainder}]]
  set liberty_total $design
  progress [format "%s: %.4f mW in %d fill, tap and decap cells" $activity $remainder $physical]

  # write the tables in mW
  set table [open $out/${activity}_${corner}_groups.tsv w]
  puts $table "group\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
  foreach group {sram clock sequential combinational} {
    set count [expr {[dict get $counts $group] + ($group eq "combinational" ? $physical : 0)}]
    puts $table [join [concat $group $count [lmap value [dict get $groups $group] {format %.4f $value}]] "\t"]
  }
  set constant [expr {$srams * $sram_constant_mw}]
  puts $table [join [list sram_constant $srams 0.0000 0.0000 0.0000 [format %.4f $constant]] "\t"]
  puts $table [join [list total [llength [$block getInsts]] - - - [format %.4f [expr {$liberty_total + $constant}]]] "\t"]
  close $table
  set table [open $out/${activity}_${corner}_units.tsv w]
  puts $table "unit\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] cells internal switching leakage total
    puts $table [join [list $unit $cells [format %.4f $internal] [format %.4f $switching] [format %.4f $leakage] \
                         [format %.4f $total]] "\t"]
  }
  close $table
  progress [format "%s: %.3f mW of Liberty power, %.3f mW with %d SRAMs at %.1f mW (SRAM figures are estimates)" \
              $activity $liberty_total [expr {$liberty_total + $constant}] $srams $sram_constant_mw]

  # shares of core_clk cycles, from the densities of the simulation
  if {[info exists ::env(POWER_SHARES)] && $::env(POWER_SHARES)} {
    set cycles [dict get $density core_clk]
    if {!($cycles > 0.0)} {
      fail "$activity: core_clk does not toggle"
    }
    set table [open $out/${activity}_shares.tsv w]
    puts $table "kind\tinstance\tport\tselected\tclock_toggles"
    set sram_ports 0
    set gates 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $logic] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set group [dict get $group_of $name]
      set name [string map {\\ {}} $name]
      if {$group eq "sram"} {
        foreach {port select clock} {write csb0 clk0 read csb1 clk1} {
          foreach pin [list $name/$select $name/$clock] {
            if {![dict exists $density $pin]} { fail "$activity: $pin has no activity" }
          }
          puts $table [join [list sram_port $name $port [format %.4f [expr {1.0 - [dict get $duty $name/$select]}]] \
                               [format %.4f [expr {[dict get $density $name/$clock] / $cycles}]]] "\t"]
          incr sram_ports
        }
      } elseif {[string match u_gate_bank/* $name] && [string match *sdlclkp* $master]} {
        if {![dict exists $density $name/GCLK]} { fail "$activity: $name/GCLK has no activity" }
        puts $table [join [list regional_gate $name GCLK - [format %.4f [expr {[dict get $density $name/GCLK] / $cycles}]]] "\t"]
        incr gates
      }
    }
    close $table
    if {$sram_ports == 0 || $gates == 0} {
      fail "$activity: $sram_ports SRAM ports and $gates regional gates found"
    }
    progress "$activity: shares of $sram_ports SRAM ports and $gates regional gates written"
  }
}

foreach {activity file} $activities {
  analyse $activity $file
}
progress "PASS"
