# Global route settings

source [file join [file dirname [info script]] padding.tcl]

# Repair after global route with margins, since routed wires load the nets more than the estimate does.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 25
set ::env(HOLD_SLACK_MARGIN) 0.12
# Routed, the worst SRAM read path (half a cycle from the falling edge) read 0.063 ns less than after this repair
# (rt-3: +0.092 here, +0.029 at sign-off), so setup is repaired to 0.15 ns.
set ::env(SETUP_SLACK_MARGIN) 0.15

# Bound every signal wire to 500 um in that repair. Routed, the nets of 900 um that repair at placement had left
# between two buf_12 read 0.82 to 0.92 ns of slew at ss against 0.41 to 0.49 ns in the global-route estimate
# (runs/rt-4.rst), beyond what the slew margin covers. The stock helper takes no wire length.
proc ::repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."
  log_cmd repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -max_wire_length 500
}

# scan_mode is a constant in both modes, so timing sees no slew on its net to the clock muxes, the reset
# bypasses and the scan_out gates, and nothing repairs it. It is left free for the repair after global route.
unset_case_analysis [get_ports scan_mode]

# Keep 10% of each layer's tracks in reserve, not the platform's 20%: with 20% a few routing cells at the
# SRAMs' top edges and in the output port's channel overflow by one track (runs/rt-2.rst), at 14% usage
# overall.
set_global_routing_layer_adjustment met1-met4 0.1
