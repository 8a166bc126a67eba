# Congestion of the placed layout by a trial global route, which is not kept

source flow/load.tcl

# Reserve as the router will.
set_global_routing_layer_adjustment Metal2 $::env(ROUTING_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTING_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTING_ADJUST_UPPER)
file mkdir $::env(REPORTS)
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt
