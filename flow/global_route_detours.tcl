# Global route check with the trunk detour trim (the L outline)

# Global route can take a trunk net round a crowded channel. In rt-31a, the L's first global route of commit 38923db,
# region 15's tap net (from its last trunk stage to its leaf tree, 546 um straight) went 250 um down and back, and
# the region's leaf tree input came 0.080 ns later than the placement estimate that the tree step's trim balanced,
# against -0.073 to +0.011 ns for every other region (rt-29: -0.073 to +0.004 ns); its sinks read 0.137 ns later
# than rt-29's at global route. The detour came after the timing repair (a trial of this trim ahead of the repair
# found no region late), so it runs here on the final routes, after antenna repair: a region whose tap is later
# against that estimate than the median region by more than the limit (ns) gives up trunk padding: as many cells of
# 0.021 ns (the tree step's first step, flow/clock_trunk.tcl) as its lateness, rounded up, since the detour also
# slows the edge into the leaf tree (region 15's sinks came 0.137 ns late for 0.080 ns at its tap). The arrivals are
# not read again after the cells go: in a trial on rt-31a's database OpenSTA kept the old arrival at the tap after
# four cells had gone and the parasitics were estimated again. The padding cells only load the trunk, so the router
# simply leaves their pins out.
#
# flow/flow.mk puts this file in place of flow/global_route_check.tcl for the outlines in TRUNK_DETOUR_OUTLINES. The
# compact outline is not among them: its taps lie within 0.017 ns of the median on rt-30, and taking the trim would
# rerun the global route of its signed-off layout.
set ::trunk_detour_limit 0.04
set ::trunk_padding_step 0.021

proc ::tap_arrival {region} {
  set latest ""
  foreach iterm [[[ord::get_db_block] findNet clock_tap_$region] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time < 1e6 && ($latest eq "" || $time > $latest)} { set latest $time }
  }
  if {$latest eq ""} { error "global_route: no clock arrival at the tap of region $region" }
  return $latest
}

proc ::trim_trunk_detours {} {
  set block [ord::get_db_block]
  set regions {}
  foreach net [$block getNets] {
    if {[regexp {^clock_tap_(\d+|ungated)$} [$net getName] -> region]} { lappend regions $region }
  }
  if {[llength $regions] == 0} { error "global_route: no trunk region found" }
  set routed [dict create]
  foreach region $regions { dict set routed $region [::tap_arrival $region] }
  estimate_parasitics -placement
  set placed [dict create]
  foreach region $regions { dict set placed $region [::tap_arrival $region] }
  estimate_parasitics -global_routing
  set shifts [lsort -real [lmap region $regions { expr {[dict get $routed $region] - [dict get $placed $region]} }]]
  set count [llength $shifts]
  set median [expr {$count % 2 ? [lindex $shifts [expr {$count / 2}]] :
    ([lindex $shifts [expr {$count / 2 - 1}]] + [lindex $shifts [expr {$count / 2}]]) / 2.0}]
  puts [format "global_route: trunk taps against the placement estimate, median shift %+.3f ns" $median]
  foreach region [lsort -dictionary $regions] {
    set late [expr {[dict get $routed $region] - [dict get $placed $region] - $median}]
    if {$late <= $::trunk_detour_limit} continue
    set cells {}
    foreach inst [$block getInsts] {
      if {[regexp "^clock_padding_${region}_(\\d+)\$" [$inst getName] -> index]} { lappend cells [list $index $inst] }
    }
    set cells [lsort -integer -decreasing -index 0 $cells]
    set count [expr {min([llength $cells], int(ceil($late / $::trunk_padding_step)))}]
    foreach entry [lrange $cells 0 [expr {$count - 1}]] {
      set cell [lindex $entry 1]
      set net [[$cell findITerm A] getNet]
      $net setDoNotTouch 0
      $cell setDoNotTouch 0
      odb::dbInst_destroy $cell
      $net setDoNotTouch 1
    }
    puts [format "global_route: region %s tap %.3f ns late against the median, %d of %d padding cells taken off" \
      $region $late $count [llength $cells]]
  }
}

::trim_trunk_detours
estimate_parasitics -global_routing

source [file join [file dirname [info script]] global_route_check.tcl]
