# ============================================================================
# eco_shift.tcl : shift-mode repair on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] names.tcl]
# The shift ECO keeps repair inside the incremental window, as in run final-07, and does not take
# flow/eco_window.tcl: with repair ahead of the window in run final-09 its hold repair buffered
# scan_en_core, the scan enable's pad net, which routed again inside the window kept 10 Metal5 shorts to
# the supply straps over an SRAM; kept as routed, the net still took a hold buffer (ODB-0372). Shift
# timing has a 50 ns period, so the missing wire of new nets matters to hold alone here.

# Nets with a non-default rule (the clock trunks) are routed afresh whenever a routed database is routed
# again. Read back from run final-06's ECO database, po_clk_forward_net_0 stopped the router with DRT-0206
# (checkConnectivity, one pin not visited) although no ECO had changed it.
proc destroy_rule_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "wires destroyed on nets with a non-default rule: $destroyed"
}

# The shift constraints need a session of their own, as in clock_shift.tcl. Routing adds skew between the
# trees' branches, which the scan links between two gates' trees see as hold.
open_stage eco2 {slow fast}
set ::clock_tree_built 1
read_mode shift
set block [ord::get_db_block]

# Parasitics of the second functional ECO's result, from flow/extract.tcl in a session of its own
flatten_tool_names
foreach corner {slow fast} { read_spef -corner $corner $build/eco2_$corner.spef }
report_worst_slack -min

# Nets on macro and pad pins keep their wires here. With those wires removed, as eco.tcl does, the
# router stopped in run final-06 with DRT-0206 (checkConnectivity) on po_clk_forward_net_0, a trunk
# net of the forwarded clock with its wide rule, after its third optimization iteration, also when
# no wire had been removed. The trunk nets are therefore routed afresh.
destroy_rule_wires

set before  [net_signatures]
set masters [cell_masters]
set_reroute_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The weakest buffer is kept out, as in eco.tcl: this repair estimates the nets it makes blind, and in run
# final-11 its design-rule repair put an sg13g2_buf_1 on 225 fF (wire38193) ahead of an SRAM write-data
# pin, the worst slew miss at sign-off (1.908 ns against 0.595)
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
# The reset tree that test mode drives straight from rst_n is bounded by one core period in shift alone
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -max_passes 10
repair_timing -hold -hold_margin 0.08 -setup_margin 0.3 -skip_gate_cloning
# Design rules again behind the new hold buffers, then hold for what that took back (see eco.tcl). Its
# nets are never extracted before sign-off, so the design-rule repair uses buffers of four times the
# minimum drive and up: in run final-13 an sg13g2_buf_2 that a functional pass's design-rule repair
# made on its estimate routed to 373 fF.
# The delay cells are kept out too: with the two weakest buffers barred, run final-14's repair took an
# sg13g2_dlygate4sd3_1 as the fanout buffer of the BIST compare bit (fanout38390, 314 fF, 2.14 ns),
# and the functional setup slack fell to -1.56 ns
set_dont_use [concat $dont_use_cells sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*]
repair_design -slew_margin 15 -cap_margin 15
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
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
route_changes eco_shift
repair_routed_antennas eco_shift

save_stage eco_shift
# Timing of the result: make eco_shift_extract (flow/extract.tcl)
