# Setup slack by path class on a routed database

# Read a database with its extracted parasitics at one corner, time one mode's constraints with propagated
# clocks, and sort every endpoint's worst setup path into a class: core register to register, regional gate
# enables, SRAM port gate enables, SRAM read, SRAM write, crossing bounds, scan lockup hops, input ports, output
# ports and reset recovery. For each class it prints the worst slack, the total negative slack, the number of
# endpoints under 0 and the worst path's start and end, and writes every endpoint to a TSV file.
#   CLASS_DB CLASS_SPEF CLASS_SDC CLASS_CORNER CLASS_OUT KIT_VIEWS
set db $::env(CLASS_DB)
set spef $::env(CLASS_SPEF)
set sdc $::env(CLASS_SDC)
set corner $::env(CLASS_CORNER)
set out $::env(CLASS_OUT)
set kit $::env(KIT_VIEWS)

proc fail {message} {
  puts "class_report: FAIL $message"
  exit 1
}

foreach file [list $db $spef $sdc $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib] {
  if {![file exists $file]} { fail "$file is missing" }
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $db
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the class of one path, from its start and end pins and clocks
proc path_class {start end start_clock end_clock through_lockup} {
  if {$through_lockup} { return lockup_hop }
  if {[$end is_top_level_port]} { return output_port }
  if {[regexp {/(RESET_B|SET_B)$} [get_full_name $end]]} { return reset_recovery }
  if {[$start is_top_level_port]} { return input_port }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return crossing }
  set end_inst [$end instance]
  set end_name [get_full_name $end_inst]
  if {[string match *u_gate_bank/enable_q* $end_name]} { return regional_gate_enable }
  if {[regexp {u_(read|write)_gate/} $end_name]} { return sram_port_gate_enable }
  if {[string match sky130_sram* [[[$start instance] cell] name]]} { return sram_read }
  if {[string match sky130_sram* [[$end_inst cell] name]]} { return sram_write }
  return core_reg_to_reg
}

set classes {core_reg_to_reg regional_gate_enable sram_port_gate_enable sram_read sram_write crossing lockup_hop
  input_port output_port reset_recovery}
foreach class $classes {
  dict set worst $class ""
  dict set tns $class 0.0
  dict set failing $class 0
  dict set count $class 0
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} { fail "no timed path" }
set table [open $out w]
puts $table "class\tslack_ns\tstart_clock\tend_clock\tstartpoint\tendpoint"
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "" || $slack eq "INF"} continue
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock in {"" NULL} ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock in {"" NULL} ? "" : [get_name $end_clock]}]
  set through_lockup [expr {[string match *scan_lockup_* [get_full_name $start]] || [string match *scan_lockup_* [get_full_name $end]]}]
  if {[catch {path_class $start $end $start_clock $end_clock $through_lockup} class]} {
    fail "cannot classify [get_full_name $start] -> [get_full_name $end]: $class"
  }
  dict incr count $class
  if {$slack < 0} {
    dict incr failing $class
    dict set tns $class [expr {[dict get $tns $class] + $slack}]
  }
  if {[dict get $worst $class] eq "" || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name $start] [get_full_name $end] $start_clock $end_clock]
  }
  puts $table [format "%s\t%.3f\t%s\t%s\t%s\t%s" $class $slack $start_clock $end_clock \
    [get_full_name $start] [get_full_name $end]]
}
close $table

set total_tns 0.0
set total_failing 0
puts "class_report: $sdc at $corner on $db, setup, [llength $paths] endpoints"
puts [format "class_report: %-22s %9s %10s %9s %9s  %s" class worst_ns tns_ns failing endpoints "worst path"]
foreach class $classes {
  set entry [dict get $worst $class]
  if {$entry eq ""} {
    puts [format "class_report: %-22s %9s %10s %9d %9d" $class - - 0 0]
    continue
  }
  lassign $entry slack start end start_clock end_clock
  set total_tns [expr {$total_tns + [dict get $tns $class]}]
  incr total_failing [dict get $failing $class]
  puts [format "class_report: %-22s %+9.3f %10.3f %9d %9d  %s (%s) -> %s (%s)" $class $slack \
    [dict get $tns $class] [dict get $failing $class] [dict get $count $class] \
    $start $start_clock $end $end_clock]
}
puts [format "class_report: worst setup slack %+.3f ns, TNS %.3f ns, %d endpoints under 0" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $total_tns $total_failing]
