# ============================================================================
# route_global.tcl : global routing, repair and antenna repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage clock {slow fast}
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Metal2 carries most pin access, so it keeps the largest reserve. Each macro channel carries about 400
# horizontal nets from its two macros' pin edges to the central column, so Metal3 and Metal5 keep most of
# their tracks: with 0.5 on Metal3 the mouths of the middle channel overflowed on both sides.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# ----------------------------------------------------------------------------
# Repair ahead of routing
# ----------------------------------------------------------------------------
# On the same database the routed estimate reads about 2 ns worse than the placement estimate, mostly on
# select nets of high fanout that placement repair left on weak buffers with 1 to 2 ns slews. Repair on the
# routed estimate is slow, so the placement estimate is repaired with that margin first.
estimate_parasitics -placement
repair_timing -setup -setup_margin 1.5 -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/route_global_congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100

# The pixel outputs' hold comes from their delay chains and is judged one corner at a time
set_false_path -hold -to [get_ports {po_data[*] po_valid po_sot po_eol}]
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route_global_congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose
global_connect

save_stage route_global

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
