# Scan flop swap

# Each flop becomes its scan twin of the same drive and outputs, named by an s after the library prefix
# (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1), and keeps its name and nets. scan_replace is not used,
# because it picks the larger twins with a second output (sdfrbp_1 for dfrtp_1) whatever set_dont_use says.
# scan_en drives every scan enable, and each flop holds its own output on the scan input until the chains
# are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set missing {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> base]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ($name)"
    continue
  }

  # record the connections, then rebuild the instance on the twin
  set instance_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }

  [$flop findITerm SCE] connect $scan_enable
  set output [expr {[dict exists $nets Q] ? [dict get $nets Q] : [dict get $nets Q_N]}]
  [$flop findITerm SCD] connect $output
  incr swapped
}

puts "scan_swap: $swapped flops swapped for scan twins, [llength $missing] without a twin"
foreach entry $missing { puts "scan_swap: no scan twin for $entry" }
