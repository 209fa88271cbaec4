# ============================================================================
# eco_shift.tcl : shift-mode repair on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] reroute.tcl]

# The shift constraints need a session of their own, as in clock_shift.tcl. Routing adds skew between the
# trees' branches, which the scan links between two gates' trees see as hold.
open_stage eco {slow fast}
set ::clock_tree_built 1
read_mode shift
set block [ord::get_db_block]

# Parasitics of the functional ECO's result, from flow/extract.tcl in a session of its own
foreach corner {slow fast} { read_spef -corner $corner $build/eco_$corner.spef }
report_worst_slack -min

# Outside the incremental window, since a wire removed inside it makes the global router read the
# database back through the detailed router, which stops on those segments
destroy_pin_access_wires

set before  [net_signatures]
set masters [cell_masters]
set_reroute_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The reset tree that test mode drives straight from rst_n is bounded by one core period in shift alone
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -max_passes 10
repair_timing -hold -hold_margin 0.08 -setup_margin 0.3 -skip_gate_cloning
puts "eco_shift: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"

place_changed $masters
global_connect
check_inputs

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------
destroy_changed_wires $before
global_route -end_incremental -allow_congestion
detailed_route {*}[route_arguments eco_shift]
repair_routed_antennas eco_shift

save_stage eco_shift
# Timing of the result: make eco_shift_extract (flow/extract.tcl)
