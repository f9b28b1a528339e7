# Placed timing by clock

# Time the placed database with the functional sign-off constraints at both corners, with placement parasitics.
set results $::env(FLOW_RESULTS)
source scripts/read_corners.tcl
read_db $results/$::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

puts "timing_report: $::env(TIMING_DB) with $::env(TIMING_SDC)"
puts [format "%-10s %-6s %-5s %10s %10s %8s" clock corner check WNS_ns TNS_ns failing]
foreach clock {core_clk fwd_clk bc_clk hclk test_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} continue
  foreach {corner check side} {slow setup max fast hold min} {
    set ends [find_timing_paths -path_group $clock -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -scenes $corner -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq ""} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} continue
    puts [format "%-10s %-6s %-5s %10.3f %10.3f %8d" $clock $corner $check $worst $total $failing]
  }
}

# worst setup paths at the slow corner
foreach clock {core_clk fwd_clk hclk bc_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} continue
  puts "\ntiming_report: worst $clock paths (slow, setup)"
  foreach end [find_timing_paths -path_group $clock -path_delay max -group_path_count 8 -endpoint_path_count 1 -scenes slow -sort_by_slack] {
    puts [format "  %8.3f  %s -> %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# worst setup path in full
report_checks -path_delay max -scenes slow -format full -digits 3
