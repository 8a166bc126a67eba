# Congestion of the placed layout by a trial global route, which is not kept

source flow/load.tcl

# Reserve as the router will: Metal2 carries most pin access, so it keeps the most in hand.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file mkdir $::env(REPORTS)
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt
