# Placement check for CI

# Read the globally placed database at both corners with the flow's constraints as written, so that a name
# that matches nothing shows as a warning (counted by flow/flow.mk from this session's log).
set results $::env(FLOW_RESULTS)
source scripts/read_corners.tcl
read_db $results/$::env(CI_DB)
set constraints [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : "constraints/flow.sdc"}]
puts "ci_place_check: reading $constraints"
read_sdc $constraints

set failures {}
proc verdict {item ok detail} {
  global failures
  puts "ci_place_check: $item: [expr {$ok ? "PASS" : "FAIL"}] $detail"
  if {!$ok} { lappend failures $item }
}

# Every endpoint is constrained. check_setup also lists endpoints and inputs that only a set_max_delay bounds
# (gpio_in, the resets and their synchronizers); each of those must show a bounded path. test_clk is left out,
# since its mux holds it off while scan_mode is 0.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set section ""
set listed {}
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
  set name [string trim $line]
  if {$name ne ""} { dict lappend listed $section $name }
}
set unbounded {}
set other {}
set examined 0
dict for {section names} $listed {
  foreach name $names {
    if {[string match "*unconstrained endpoint*" $section]} {
      set endpoint [get_pins -quiet $name]
      if {[llength $endpoint] == 0} { set endpoint [get_ports -quiet $name] }
      set paths [find_timing_paths -to $endpoint -path_delay max]
    } elseif {[string match "*missing set_input_delay*" $section]} {
      if {$name eq "test_clk"} continue
      set paths [find_timing_paths -from [get_ports $name] -path_delay max]
    } else {
      lappend other "$section: $name"
      continue
    }
    incr examined
    if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] > 1e20} { lappend unbounded $name }
  }
}
verdict "timing setup" [expr {[llength $other] == 0}] "[llength $other] problems [lrange $other 0 4]"
verdict "constrained" [expr {[llength $unbounded] == 0}] "$examined listed by check_setup, [llength $unbounded] neither timed nor bounded [lrange $unbounded 0 9]"

# Macros: placed and fixed, inside the L, on the manufacturing grid, apart from each other.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set notch_x 1550000
set notch_y 1350000
foreach {x y} $::env(DIE_AREA) {
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  if {$px > [$die xMin] && $px < [$die xMax] && $py > [$die yMin] && $py < [$die yMax]} {
    set notch_x $px
    set notch_y $py
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set in_die [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set in_notch [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
  lassign [$inst getLocation] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  if {$status ni {FIRM FIXED LOCKED COVER} || !$in_die || $in_notch || !$on_grid} {
    lappend bad "[$inst getName] ($status, inside [expr {$in_die && !$in_notch}], on grid $on_grid)"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} continue
    set ob [$other getBBox]
    if {[$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] && [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict "macros" [expr {[llength $macros] > 0 && [llength $bad] == 0}] "[llength $macros] macros, [llength $bad] illegal [lrange $bad 0 4]"

# Supplies: every supply pin sits on a supply net, and each grid is one connected piece.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {[llength $loose] == 0}] "[llength $loose] unconnected [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set result [catch {check_power_grid -net $net -floorplanning} message]
  verdict "grid $net" [expr {$result == 0}] "check_power_grid $message"
}

puts "ci_place_check: [expr {[llength $failures] ? "FAIL" : "PASS"}] ([llength $failures] failed)"
if {[llength $failures]} { exit 1 }
