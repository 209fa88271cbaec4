# ============================================================================
# route_detail.tcl : filler cells and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]

open_stage route_global {slow fast}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Decap cells stay out: their Metal1 breaks the density and spacing rules beside the rails
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
global_route -start_incremental
global_route -end_incremental -allow_congestion

set route_arguments [list -output_drc $build/route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Wires as routed break the ratio on some nets that the global route's estimate passed. Diodes would have
# to go in while the router still holds its own wires, since a routed database read back cannot be routed
# incrementally (DRT-1010), but the filler cells leave them no site (DPL-0036), so the misses are reported.
check_inputs
save_stage route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file $build/route_antenna.rpt
