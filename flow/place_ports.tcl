# Port buffers left out by the flow

# buffer_ports skips inputs under case analysis, so scan_mode gets its buffer here, beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {scan_mode} {
  set port [$block findBTerm $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 5.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$port getNet] getName] -location [list $x $y] \
    -buffer_name ${name}_input -net_name ${name}_buffered
}

# Free the SRAM read buffers for sizing, now that global placement has kept them at their pins (repair cannot work
# around a driver it may not size, RSZ-3006). They stay FIRM, so that legalization keeps each one in its pin's
# routing column: in rt-16 legalization moved them by up to 12 um, and 25 stubs had to leave the SRAM's read edge
# through a column with no vertical track, which global route left as overflow (GRT-0116). The stubs from the pins
# stay dont_touch, so that nothing is put on them.
set freed 0
foreach inst [$block getInsts] {
  if {[string match */read_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr freed
  }
}
puts "place_ports: $freed read buffers freed for sizing, held at their pins"

# Put the cells that placement added (port and repair buffers) on the supply nets.
global_connect

# Stitch the scan chains now that every cell has its place.
source $::env(SCAN_STITCH_TCL)
