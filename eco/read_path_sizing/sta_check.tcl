# Timing check as the sign-off command times a layout

# Inputs: CHECK_DB, CHECK_SPEF, CHECK_CORNER, CHECK_MODE, CHECK_SDC (from the checkout root CHECK_ROOT), CHECK_OUT,
# CHECK_ENDPOINTS (pins whose slack is printed).
set corner $::env(CHECK_CORNER)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
suppress_message STA 1212
read_liberty $cells/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(CHECK_DB)

proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef $file
  sta::set_path_divider /
}
read_parasitics $::env(CHECK_SPEF)

# read the constraints as sign-off does
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set ::SIGNOFF_ROLE [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
set ::env(SIGNOFF_CORNER) $::SIGNOFF_CORNER
set ::env(SIGNOFF_MODE) $::SIGNOFF_MODE
set ::env(SIGNOFF_ROLE) $::SIGNOFF_ROLE
cd $::env(CHECK_ROOT)
source $::env(CHECK_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(CHECK_SPEF)

set tag "[file rootname [file tail $::env(CHECK_SDC)]] $corner"
set_cmd_units -time ns -capacitance fF
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
  puts [format "sta_check: %s %s worst %.4f ns, %d endpoints below 0" $tag [dict get {max setup min hold} $side] \
    [sta::time_sta_ui $worst] [llength $ends]]
  foreach end [lrange $ends 0 19] {
    puts [format "sta_check:   %s %.4f %s from %s" [dict get {max setup min hold} $side] [sta::time_sta_ui [$end slack]] \
      [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
  }
}

# SRAM read paths into the output port
foreach pin [split $::env(CHECK_ENDPOINTS)] {
  if {$pin eq ""} continue
  set path [find_timing_paths -to [get_pins $pin] -path_delay max]
  if {$path eq ""} {
    puts "sta_check: $tag endpoint $pin has no setup path"
    continue
  }
  puts [format "sta_check: %s endpoint %s setup %.4f ns" $tag $pin [sta::time_sta_ui [$path slack]]]
}
set sram_ends [find_timing_paths -from [get_pins -hierarchical u_lb*/u_sram_*/u_macro/dout1*] -path_delay max \
  -group_path_count 5 -endpoint_path_count 1]
foreach end $sram_ends {
  puts [format "sta_check: %s SRAM read %.4f %s" $tag [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
}
file mkdir $::env(CHECK_OUT)
set base $::env(CHECK_OUT)/[string map {" " _} $tag]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > ${base}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > ${base}_hold.rpt
report_checks -from [get_pins -hierarchical u_lb*/u_sram_*/u_macro/dout1*] -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 4 > ${base}_sram.rpt

# electrical limits
foreach kind {max_slew max_capacitance max_fanout} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -no_line_splits
  set text [sta::redirect_string_end]
  set count [regexp -all -line {\(VIOLATED\)} $text]
  # The SRAM view's own 0.04 ns input limit is judged against the SDC's limit instead (timing.macro_pin).
  set outside [regexp -all -line {^(?!\S*u_macro/)\S+[ \t][^\n]*\(VIOLATED\)} $text]
  puts "sta_check: $tag $kind $count pins over, $outside outside the SRAM pins"
  foreach line [regexp -all -inline -line {^(?!\S*u_macro/)\S+[ \t][^\n]*\(VIOLATED\)} $text] {
    puts "sta_check:   $line"
  }
}
