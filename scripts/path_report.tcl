# Worst paths of one mode at one corner

# Read the hand-off database with its extracted parasitics at the corner, time the mode with the grade's
# constraints and write the worst paths of the check (setup or hold), ten per path group, as JSON for
# path_table.py.
set folder $::env(PATHS_HANDOFF)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set sdc [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : "constraints/$mode.sdc"}]
set check $::env(PATHS_CHECK)
set out $::env(PATHS_OUT)
set kit $::env(KIT_VIEWS)

set spef $folder/valemount_des_$corner.spef
foreach file [list $folder/valemount_des.odb $spef $sdc] {
  if {![file exists $file]} {
    puts "path_report: FAIL $file is missing"
    exit 1
  }
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $folder/valemount_des.odb
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# write the paths
set periods [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
puts "path_report: $mode at $corner, $check, $sdc ([join $periods {, }])"
set side [dict get {setup max hold min} $check]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format json > $out
puts [format "path_report: worst %s slack %.3f ns, written to %s" $check \
  [sta::time_sta_ui [sta::worst_slack_cmd $side]] $out]
