# ============================================================================
# route_detail.tcl : detailed routing and antenna repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] reroute.tcl]

open_stage route_global {slow fast}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Filler cells go in only with the final database, so that antenna diodes and the ECO's cells find sites
set_reroute_layers
global_route -start_incremental
global_route -end_incremental -allow_congestion
detailed_route {*}[route_arguments route]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_routed_antennas route

check_inputs
save_stage route
