# Global route settings

source [file join [file dirname [info script]] padding.tcl]

# Repair after global route with margins, since routed wires load the nets more than the estimate does.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 25
set ::env(HOLD_SLACK_MARGIN) 0.12

# scan_mode is a constant in both modes, so timing sees no slew on its net to the clock muxes, the reset
# bypasses and the scan_out gates, and nothing repairs it. It is left free for the repair after global route.
unset_case_analysis [get_ports scan_mode]

# A few routing cells on the SRAMs' top edges overflow by one track (runs/rt-2.rst). Global route finishes
# with them, and the detailed router resolves them.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
