# The router's own DRC check of a routed database
read_db $::env(DRC_DB)
set_routing_layers -signal met1-met4 -clock met3-met4
set started [clock seconds]
drt::check_drc -output_file $::env(DRC_OUT)
set count [regexp -all -line {^\s*violation type:} [read [set channel [open $::env(DRC_OUT)]]]]
close $channel
puts "drc_check: $count violations in $::env(DRC_DB) ([expr {[clock seconds] - $started}] s)"
