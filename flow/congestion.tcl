# ============================================================================
# congestion.tcl : trial global route of the placed design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage place {slow}
read_mode func

# Lower layers lose more capacity to pin access and the grid's via stacks
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.2

# A few rounds are enough to locate hot spots; the full 50 took 45 minutes on the whole design
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $build/congestion.rpt -verbose

tee -quiet -file $build/congestion.txt {report_wire_length -net * -global_route -summary}
