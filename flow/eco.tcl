# Closure ECO on the routed database

# Inputs come from the environment: ECO_IN (the routed and filled database), ECO_OUT (its ECO copy), ECO_SPEF_SLOW
# and ECO_SPEF_FAST (that database's extracted parasitics, from make handoff-views), KIT_VIEWS.
set kit $::env(KIT_VIEWS)
source [file join [file dirname [info script]] .. scripts read_corners.tcl]
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints flow.sdc]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]

# Read the routed wires' parasitics, which load some long nets beyond what the repair after global route saw.
# They come from a session of their own, since extraction in this one leaves wires that the router refuses
# (DRT-1010, non-orthogonal wire).
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Note each cell's master, so that the nets of new and resized cells can be routed again.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance with a margin, since new wires are only estimated.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Destroy the wires of every net that touches a new or resized cell.
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { incr added }
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $added cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# Route, protect the new wires from antenna damage, fill and connect.
set route_args {-droute_end_iter 64 -verbose 1}
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas
filler_placement [expr {[info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) \
  : "sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8"}]
global_connect
write_db $::env(ECO_OUT)
write_sdc [file rootname $::env(ECO_OUT)].sdc
puts "eco: wrote $::env(ECO_OUT)"
