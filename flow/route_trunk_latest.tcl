# Routed trunk latency by region (the L outline's routed trunk trim, flow/route_trunk_trim.sh)

# Reads TRIM_DB with TRIM_SDC and the slow corner's views (TRIM_LIBS), extracts the routed wires with the kit's
# OpenRCX rules at their maximum, and prints each trunk region's latest register clock pin at ss and the median
# region's. The extraction runs in a session of its own: extracted in the session that routes again, the wires
# stopped the detailed router with non-orthogonal wires (DRT-1010, routed trim trial rt-31c).
foreach lib $::env(TRIM_LIBS) { read_liberty $lib }
read_db $::env(TRIM_DB)
read_sdc $::env(TRIM_SDC)

proc ::extract_routed {} {
  extract_parasitics -ext_model_file $::routed_rules
  set spef $::env(TRIM_SPEF)
  write_spef $spef.raw

  # Name the divider '|', since a slash inside a flat instance name would read as a level of hierarchy.
  set text [read [set channel [open $spef.raw]]]
  close $channel
  file delete $spef.raw
  regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
  read_spef $spef
  file delete $spef
  set_propagated_clock [all_clocks]
}

# latest register clock pin behind a region's tap, through its buffers and gates
proc ::routed_latest {region} {
  set block [ord::get_db_block]
  set nets [list [$block findNet clock_tap_$region]]
  set latest ""
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *__diode* $master] || [string match clock_padding_* [$inst getName]]} continue
      if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+|dlclkp|sdlclkp)_\d+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
            dict set seen [[$output getNet] getName] 1
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![dict exists $::clock_pin_arrivals $name]} continue
      set time [dict get $::clock_pin_arrivals $name]
      if {$time ne "" && $time < 1e6 && ($latest eq "" || $time > $latest)} { set latest $time }
    }
  }
  if {$latest eq ""} { error "route_trunk_trim: no register behind the tap of region $region" }
  return $latest
}

proc ::routed_regions {} {
  set regions {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_tap_(\d+|ungated)$} [$net getName] -> region]} { lappend regions $region }
  }
  if {[llength $regions] == 0} { error "route_trunk_trim: no trunk region found" }
  return [lsort -dictionary $regions]
}

proc ::report_routed {regions} {
  set_case_analysis 0 [get_ports scan_mode]
  set ::clock_pin_arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set ::clock_pin_arrivals [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  unset_case_analysis [get_ports scan_mode]
  set latest [dict create]
  foreach region $regions { dict set latest $region [::routed_latest $region] }
  set sorted [lsort -real [dict values $latest]]
  set count [llength $sorted]
  set median [expr {$count % 2 ? [lindex $sorted [expr {$count / 2}]] :
    ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
  foreach region $regions {
    puts [format "route_trunk_trim: region %-7s latest sink %.3f ns" $region [dict get $latest $region]]
  }
  puts [format "route_trunk_trim: routed, median region %.3f ns, latest %.3f ns" $median [lindex $sorted end]]
}

# latest sinks on the extracted routes at ss, without via resistance, which the comparison between regions does not
# need; the figures lie about 0.17 ns above the clock report's, which reads the hand-off SPEF (rt-31: median region
# 3.561 ns here, 3.392 ns there)
set ::routed_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
if {![file exists $::routed_rules]} { error "route_trunk_trim: no RC rules at $::routed_rules" }
define_process_corner -ext_model_index 0 X
::extract_routed
::report_routed [::routed_regions]
