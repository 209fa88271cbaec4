# ============================================================================
# route_global.tcl : global routing, repair and antenna repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]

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
# Setup is not repaired on the routed estimate. With the calibrated wire values 802 endpoints missed after
# the design repair (-1.5 ns), and repair_timing on that estimate had not finished its first pass after
# 30 minutes, so setup is left to the repair on extracted parasitics of eco.tcl.
# The test inputs are free here, as in placement (flow/global.tcl): with test_mode held by case analysis the
# repair left its pad output alone, and after the scan stitch had added the chains' selects to that net it
# broke the slew limit at sign-off (1.711 ns at slow, run final-10)
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing

# The pixel outputs' hold comes from their delay chains and is judged one corner at a time
set_false_path -hold -to [get_ports {po_data[*] po_valid po_sot po_eol}]
repair_timing -hold -hold_margin 0.05 -skip_gate_cloning

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/route_global_congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 20 -allow_congestion
detailed_placement
check_placement -verbose
global_connect

check_inputs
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
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 -format full_clock_expanded
