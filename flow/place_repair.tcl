# Placement-stage timing repair

# Repair setup at the slow corner and hold at the fast one, both loaded, then legalize again and put the
# new cells on the supply nets.
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
optimize_mirroring
global_connect
utl::info FLW 910 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement

# slack by corner
foreach name [get_scenes *] {
  set scene [sta::find_scene $name]
  foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    puts [format "place_repair: %s %s WNS %.3f ns TNS %.3f ns" $name $check $worst $total]
  }
}
