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

# Put the cells that placement added (port and repair buffers) on the supply nets.
global_connect

# Stitch the scan chains now that every cell has its place.
source $::env(SCAN_STITCH_TCL)
