# ============================================================================
# eco_hold.tcl : shift-mode hold on the last functional stage's routed and extracted result
# ============================================================================
# The last functional stage (eco_skew.tcl) sizes, balances the pi_clk port registers and moves clock gates
# on the functional constraints, after the shift ECO has repaired shift hold. In run final-16 its sizing
# took three hold delay cells on the pi_data[13] chain (hold38163, hold36417, hold37752) from
# sg13g2_dlygate4sd3_1 to sg13g2_buf_2: in the functional mode the chain ends at the chain-head lockup
# latch scan_lockup_head_13, a transparent-low latch on pi_clk, whose D endpoint reads a slack of 0.000 ns
# whenever the latch borrows time, so that a sizing pass with a setup margin always counts it as failing.
# Shift hold at that latch went from +0.041 ns (eco_shift, slow, this flow's own extraction) to -1.020 ns
# at sign-off (slow). This stage repairs shift hold once more, with no setup repair and no design-rule
# repair, and routes only the nets it changed, as the shift ECO does. Delay added on the tester inputs
# costs the functional mode nothing that is timed: pi_data into the port registers had 6.0 ns of setup
# slack on eco_shift (slow), and the latch borrows what it needs within its 7.96 ns limit.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] names.tcl]

# Nets with a non-default rule are routed afresh whenever a routed database is routed again, as in
# flow/eco_shift.tcl, where the reason is recorded (DRT-0206 on the forwarded clock's trunk)
proc destroy_rule_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "wires destroyed on nets with a non-default rule: $destroyed"
}

# The shift constraints in a session of their own, as in clock_shift.tcl and eco_shift.tcl
open_stage eco_skew {slow fast}
set ::clock_tree_built 1
read_mode shift
set block [ord::get_db_block]

flatten_tool_names
foreach corner {slow fast} { read_spef -corner $corner $build/eco_skew_$corner.spef }
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format end -digits 3

destroy_rule_wires
set before  [net_signatures]
set masters [cell_masters]
set_reroute_layers
global_route -start_incremental

# Hold alone, with the margins of the shift ECO. The weakest buffer stays out, as in eco_shift.tcl.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
repair_timing -hold -hold_margin 0.08 -setup_margin 0.3 -skip_gate_cloning
report_worst_slack -min
report_worst_slack -max
puts "eco_hold: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"

place_changed $masters
global_connect
check_inputs

destroy_changed_wires $before
global_route -end_incremental -allow_congestion
route_changes eco_hold
repair_routed_antennas eco_hold

save_stage eco_hold
# Timing of the result: make route_report, and sign-off
