# Global route settings

source [file join [file dirname [info script]] padding.tcl]

# Repair after global route with margins, since routed wires load the nets more than the estimate does.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 25
set ::env(HOLD_SLACK_MARGIN) 0.12

# scan_mode is a constant in both modes, so timing sees no slew on its net to the clock muxes, the reset
# bypasses and the scan_out gates, and nothing repairs it. It is left free for the repair after global route.
unset_case_analysis [get_ports scan_mode]

# Keep 10% of each layer's tracks in reserve, not the platform's 20%: with 20% a few routing cells at the
# SRAMs' top edges and in the output port's channel overflow by one track (runs/rt-2.rst), at 14% usage
# overall.
set_global_routing_layer_adjustment met1-met4 0.1
