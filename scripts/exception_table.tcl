# Timing exception table

# Inputs come from the environment: EXCEPTION_MODE, and optionally EXCEPTION_SDC, EXCEPTION_DB,
# EXCEPTION_OUT and KIT_VIEWS. Run from the project root. The database is only read.
set mode $::env(EXCEPTION_MODE)
set sdc_file [expr {[info exists ::env(EXCEPTION_SDC)] ? $::env(EXCEPTION_SDC) : "constraints/$mode.sdc"}]
set database [expr {[info exists ::env(EXCEPTION_DB)] ? $::env(EXCEPTION_DB) \
  : "build/flow/results/sky130hd/valemount_des/rtl/6_final.odb"}]
set out_dir [expr {[info exists ::env(EXCEPTION_OUT)] ? $::env(EXCEPTION_OUT) : "build/exceptions"}]
set kit [expr {[info exists ::env(KIT_VIEWS)] ? $::env(KIT_VIEWS) : "build/flow/kit"}]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib

proc say {text} {
  puts "exception_table: $::mode: $text"
}

proc fail {message} {
  say "FAIL $message"
  exit 1
}

foreach file [list $database $sdc_file $cells $sram] {
  if {![file readable $file]} { fail "$file is missing" }
}

# Read the routed database with the Liberty at ss
say "reading $database"
read_liberty $cells
read_liberty $sram
read_db $database

# Hold every exception back while the SDC is read, with the file and line that wrote it
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set constant_commands {set_case_analysis set_logic_zero set_logic_one set_logic_dc}
set exceptions {}

proc sdc_site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  fail "an exception was set outside an SDC file"
}

proc hold_back {command args} {
  lappend ::exceptions [list $command {*}[sdc_site] $args]
  if {$command in $::constant_commands} { $::origin($command) {*}$args }
}

foreach command [concat $path_commands set_disable_timing $constant_commands] {
  set origin($command) [namespace origin ::$command]
  if {$origin($command) eq "::$command"} {
    rename ::$command ::held_$command
    set origin($command) ::held_$command
  } else {
    rename ::$command {}
  }
  interp alias {} ::$command {} hold_back $command
}

# Read the mode's SDC as sign-off does, with the clock tree built and clocks propagated
say "reading $sdc_file"
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc_file]} message]} {
  set where $sdc_file
  if {[regexp {\(file "([^"]*)" line (\d+)\)} $::errorInfo -> file line]} { set where $file:$line }
  fail "$where: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Time the design once before any path search, since the timer infers its clock gating checks only then.
sta::worst_slack_cmd max
say "[llength $exceptions] exceptions read"

# Split each exception into its kind, path filter and objects, and fail on any word it does not know
proc parse {command words} {
  set flags {}
  set filter {}
  set groups {}
  set positional {}
  set comment ""
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word] && $command ne "set_disable_timing"} {
      lappend filter $word [lindex $words [incr at]]
    } elseif {$word in {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path
                        -asynchronous -logically_exclusive -physically_exclusive -allow_paths}} {
      lappend flags $word
    } elseif {$command eq "set_disable_timing" && $word in {-from -to}} {
      lappend flags $word [lindex $words [incr at]]
    } elseif {$word eq "-group"} {
      lappend groups [lindex $words [incr at]]
    } elseif {$word in {-comment -name}} {
      if {$word eq "-comment"} { set comment [lindex $words $at+1] }
      incr at
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "$command: option $word is not understood"
    } else {
      lappend positional $word
    }
  }
  set expected [dict get {set_false_path 0 set_multicycle_path 1 set_max_delay 1 set_min_delay 1 set_clock_groups 0
                          set_disable_timing 1 set_case_analysis 2 set_logic_zero 1 set_logic_one 1 set_logic_dc 1} $command]
  if {[llength $positional] != $expected} { error "$command: [llength $positional] values where $expected are expected" }
  if {$command in $::path_commands && $command ne "set_clock_groups" && ![llength $filter]} {
    error "$command: no -from, -through or -to"
  }
  if {$command eq "set_clock_groups" && ![llength $groups]} { error "set_clock_groups: no -group" }
  return [dict create flags $flags filter $filter groups $groups positional $positional comment $comment]
}

# Name the kind of an exception as it reads
proc kind {command parsed} {
  set flags [dict get $parsed flags]
  set value [lindex [dict get $parsed positional] 0]
  switch $command {
    set_false_path { set text "false path" }
    set_multicycle_path { set text "multicycle $value" }
    set_max_delay { set text "max delay $value ns" }
    set_min_delay { set text "min delay $value ns" }
    set_clock_groups { set text "clock groups" }
    set_disable_timing { set text "disabled arcs" }
    set_case_analysis { return "case analysis $value" }
    default { return [string map {set_ "" _ " "} $command] }
  }
  foreach flag {-setup -hold -start -end -rise -fall -asynchronous -logically_exclusive -physically_exclusive} {
    if {$flag in $flags} { append text ", [string range $flag 1 end]" }
  }
  if {"-ignore_clock_latency" in $flags} { append text ", clock latency ignored" }
  return $text
}

# Group a count of cells by what they are
proc cell_group {instance} {
  set cell [get_property $instance ref_name]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} { return "SRAMs" }
  switch -glob $cell {
    sky130_fd_sc_hd__sedf* { return "scan flops with enable" }
    sky130_fd_sc_hd__sdf* { return "scan flops" }
    sky130_fd_sc_hd__df* { return "flops" }
    sky130_fd_sc_hd__dl*clkp* - sky130_fd_sc_hd__sdlclkp* { return "clock gates" }
    sky130_fd_sc_hd__dl* { return "latches" }
    sky130_fd_sc_hd__diode* { return "antenna diodes" }
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { return "gates held by case analysis" }
  }
  return "[string map {sky130_fd_sc_hd__ ""} $cell] cells"
}

# Name a pin by its cell's kind, and a scan flop's pin also by the constant on its SCE
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} { return "[sta::pin_direction $pin] ports" }
  set group [cell_group [$pin instance]]
  if {[string match "scan flops*" $group]} {
    set enable [sta::pin_sim_logic_value [get_pins -of_objects [$pin instance] -filter "name == SCE"]]
    if {$enable in {0 1}} { append group " (SCE at $enable)" }
  }
  return "[get_property $pin lib_pin_name] of $group"
}

proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

proc counted {count kind} {
  if {$count == 1} { regsub {(port|flop|latch|gate|diode|SRAM|cell)e?s\y} $kind {\1} kind }
  if {[regexp {^(\S+) of (.*)$} $kind -> pin_name group]} { return "$pin_name of [thousands $count] $group" }
  return "[thousands $count] $kind"
}

# Describe a list of pins or ports as counts of each kind, largest first
proc kinds {pins} {
  set counts {}
  foreach pin $pins { dict incr counts [pin_kind $pin] }
  join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { counted $count $kind }] ", "
}

proc register_name {pin} {
  set name [get_full_name [expr {[$pin is_top_level_port] ? $pin : [$pin instance]}]]
  regsub {\$.*$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  if {[regexp {^ANTENNA_} $name]} { return "ANTENNA_*" }
  return $name
}

proc describe {objects} {
  sta::parse_clk_inst_port_pin_arg $objects clocks instances pins
  set parts [lmap clock $clocks { string cat "clock " [get_name $clock] }]
  set ports {}
  set inner {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} { dict incr ports [register_name $pin] } else { lappend inner $pin }
  }
  dict for {port count} $ports { lappend parts [expr {$count > 1 ? "$port ($count)" : $port}] }
  if {[llength $inner]} { lappend parts [kinds $inner] }
  set groups {}
  foreach instance $instances { dict incr groups [cell_group $instance] }
  dict for {group count} $groups { lappend parts [counted $count $group] }
  join $parts ", "
}

# Find the written reason: the comment right above, within the statement's paragraph, or right after
proc reason {file line} {
  if {![info exists ::sdc_lines($file)]} {
    set channel [open $file]
    set ::sdc_lines($file) [split [read $channel] \n]
    close $channel
  }
  set lines $::sdc_lines($file)
  set at [expr {$line - 2}]
  while {$at >= 0 && [string trim [lindex $lines $at]] ne "" && ![string match "#*" [string trim [lindex $lines $at]]]} {
    incr at -1
  }
  set comment {}
  while {$at >= 0 && [string match "#*" [string trim [lindex $lines $at]]]} {
    set comment [linsert $comment 0 [string trim [lindex $lines $at] "# "]]
    incr at -1
  }
  if {![llength $comment] && [regexp {;\s*#\s*(.*)$} [lindex $lines $line-1] -> trailing]} {
    set comment [list $trailing]
  }
  for {set at $line} {![llength $comment] && [string match "#*" [string trim [lindex $lines $at]]]} {incr at} {
    lappend comment [string trim [lindex $lines $at] "# "]
  }
  join $comment " "
}

# Count the endpoints of the setup and hold paths that match any of the filters
proc count {index filters} {
  set pins {}
  foreach filter $filters {
    foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 100000000 {*}$filter] {
      dict set pins [$end pin] 1
    }
  }
  dict set ::coverage $index [dict keys $pins]
  set row [lindex $::rows $index]
  say "[dict get $row site] [dict get $row command] covers [thousands [dict size $pins]] endpoints"
}

# Parse every exception and find its reason
set rows {}
foreach exception $exceptions {
  lassign $exception command file line words
  set site [string map [list [pwd]/ ""] $file]:$line
  if {[catch {parse $command $words} parsed]} { fail "$site: cannot parse: $parsed" }
  set text [reason $file $line]
  if {[dict get $parsed comment] ne ""} { set text [dict get $parsed comment] }
  lappend rows [dict create command $command site $site words $words parsed $parsed reason $text]
}

# Count the paths through disabled arcs before they are cut
set coverage {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  set row [lindex $rows $index]
  if {[dict get $row command] ne "set_disable_timing"} continue
  count $index [list [list -through [lindex [dict get $row parsed positional] 0]]]
  $origin(set_disable_timing) {*}[dict get $row words]
}

# Bound the paths first, since a delay limit cuts no path and times some that had no clock
foreach row $rows {
  if {[dict get $row command] in {set_max_delay set_min_delay}} { $origin([dict get $row command]) {*}[dict get $row words] }
}

# Count the endpoints of the paths that each exception names, before any path is cut
for {set index 0} {$index < [llength $rows]} {incr index} {
  set row [lindex $rows $index]
  set command [dict get $row command]
  if {$command ni $path_commands} continue
  set filters [list [dict get $row parsed filter]]
  if {$command eq "set_clock_groups"} {
    set groups [lmap group [dict get $row parsed groups] { get_clocks $group }]
    if {[llength $groups] == 1} {
      lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
    }
    set filters {}
    foreach one $groups {
      foreach other $groups {
        if {$one ne $other} { lappend filters [list -from $one -to $other] }
      }
    }
  }
  count $index $filters
}

# Cut the paths, then list what is timed
foreach row $rows {
  if {[dict get $row command] in {set_false_path set_multicycle_path set_clock_groups}} {
    $origin([dict get $row command]) {*}[dict get $row words]
  }
}
set timed {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000] { dict set timed [$end pin] 1 }

# Write the table, with the registers behind each count in the log
file mkdir $out_dir
set table [open $out_dir/$mode.tsv w]
puts $table [join {mode site command kind objects endpoints endpoint_kinds reason} \t]
set failures {}
set total 0
set union {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  set row [lindex $rows $index]
  set command [dict get $row command]
  set parsed [dict get $row parsed]
  set site [dict get $row site]
  if {$command in $constant_commands} {
    set objects [describe [lindex [dict get $parsed positional] end]]
    set count note
    set found ""
  } else {
    set objects [join [lmap {option value} [dict get $parsed filter] { string cat "$option " [describe $value] }] "; "]
    if {$command eq "set_clock_groups"} {
      set objects [join [lmap group [dict get $parsed groups] { string cat "-group " [describe [get_clocks $group]] }] "; "]
    } elseif {$command eq "set_disable_timing"} {
      set objects [describe [lindex [dict get $parsed positional] 0]]
    }
    set pins [dict get $coverage $index]
    set count [llength $pins]
    set found [kinds $pins]
    incr total $count
    foreach pin $pins { dict set union $pin 1 }
    if {$count == 0} { lappend failures "$site $command matches no path" }
  }
  if {[llength [dict get $row reason]] < 3} { lappend failures "$site $command has no written reason" }
  say "$site [kind $command $parsed]"
  say "  objects: $objects"
  say "  endpoints: [thousands $count][expr {$found eq "" ? "" : " ($found)"}]"
  say "  reason: [dict get $row reason]"
  if {$count ne "note"} {
    set registers {}
    set units {}
    foreach pin [dict get $coverage $index] {
      set pin_name [expr {[$pin is_top_level_port] ? "port" : [get_property $pin lib_pin_name]}]
      dict incr registers "$pin_name [register_name $pin]"
      dict incr units "$pin_name [lindex [split [register_name $pin] /] 0]"
    }
    # List the registers behind the count, or only their units where there are many
    if {[dict size $registers] > 24} { set registers $units }
    foreach {register number} [lsort -stride 2 -index 1 -integer -decreasing $registers] {
      say [format "    %6d %s" $number $register]
    }
  }
  set fields [list $mode $site $command [kind $command $parsed] $objects $count $found [dict get $row reason]]
  puts $table [join [lmap field $fields { string map {\t " " \n " "} $field }] \t]
}
close $table

# Sum as sign-off does: each exception's endpoints counted once for it, so a bound and its hold cut count twice
say "[llength $rows] exceptions, [thousands $total] endpoints counted per exception,\
 [thousands [dict size $union]] distinct, [thousands [dict size $timed]] timed endpoints"
say "table in $out_dir/$mode.tsv"
if {[llength $failures]} {
  foreach failure $failures { say "FAIL $failure" }
  exit 1
}
say "PASS every exception matches paths and has a written reason"
