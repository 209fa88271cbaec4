# ============================================================================
# eco.tcl : functional repair on extracted parasitics, routed incrementally
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] eco_window.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]
source [file join [file dirname [info script]] eco_rules.tcl]
source [file join [file dirname [info script]] names.tcl]

# Two passes: eco from the routed database, eco2 from the first pass's routed result. The first pass
# estimates the nets that it makes from placement; in runs final-09 and final-10 its design-rule repair put
# an sg13g2_buf_1 on a net that routed to 287 fF and 344 fF (1.41 and 1.68 ns at slow, the worst setup
# path of final-10). The second pass reads those nets as routed and extracted.
set from [expr {[info exists ::env(FLOW_ECO_FROM)] ? $::env(FLOW_ECO_FROM) : "route"}]
set to   [expr {[info exists ::env(FLOW_ECO_TO)]   ? $::env(FLOW_ECO_TO)   : "eco"}]
open_stage $from {slow fast}
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------
# Detailed routing gives long nets more wire than the global route's estimate, and the drivers that were
# sized for that estimate (an a22oi_1 on 631 fF in run final-04) miss setup and the slew limit. The
# parasitics come from flow/extract.tcl, run on the routed database in a session of its own: extraction
# in this session would drop the router's patches before the changed nets are routed again. Nets that
# repair changes are estimated from placement (flow/eco_window.tcl).
flatten_tool_names
foreach corner {slow fast} { read_spef -corner $corner $build/${from}_$corner.spef }
estimate_changed_nets
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# Outside the incremental window, since a wire removed inside it makes the global router read the
# database back through the detailed router, which stops on those segments
destroy_pin_access_wires

set before  [net_signatures]
set masters [cell_masters]

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------
# The tree builder can take the first buffer of po_clk's trunk for a sink of the pixel clock's tree. On
# the bffb8dd tree it hung two levels and 0.65 ns of wire below the mux, po_clk left 1.4 ns late at the
# fast corner, and po_valid missed hold by 0.72 ns. The trunk is driven from the mux again, and the
# branch left without loads goes.
set forward_input [[$block findInst po_clk_forward_0] findITerm A]
set mux_output    [[$block findInst u_core/u_pi_clk_mux/u_mux] findITerm X]
set old_net [$forward_input getNet]
if {$old_net ne [$mux_output getNet]} {
  $forward_input disconnect
  $forward_input connect [$mux_output getNet]
  set removed 0
  while {![llength [lsearch -all [lmap iterm [$old_net getITerms] {$iterm isInputSignal}] 1]]} {
    set driver [$old_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set cell [$driver getInst]
    set next [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old_net
    incr removed
    set old_net $next
  }
  puts "forwarded clock driven from the mux again, $removed buffers removed"
}

# ----------------------------------------------------------------------------
# Pixel port registers (flow/eco_ports.tcl)
# ----------------------------------------------------------------------------
eco_balance_ports 0.517 0.2 sg13g2_buf_4

# ----------------------------------------------------------------------------
# Rules and paths as routed (flow/eco_rules.tcl)
# ----------------------------------------------------------------------------
# Measured on the extracted parasitics, ahead of the resizer, which plans on its own estimate. Series
# buffers go first, in rounds, since each removal brings the next failing path into view. The SRAM pins'
# thresholds keep 16 % (slew, 0.50 of 0.5952 ns) and 9 % (read-data load, 0.058 of 0.064 pF) for the
# difference between this extraction and sign-off's; other drivers keep 10 % of their limit.
eco_checkpoint "before the rules"
for {set round 0} {$round < 4} {incr round} {
  set removed [eco_series_buffers 0.0 300 15 0.15]
  eco_checkpoint "series buffers, round $round"
  if {!$removed} break
}
eco_macro_input_buffers 0.50 sg13g2_buf_2 ${to}_pin
eco_checkpoint "macro input buffers"
eco_macro_output_buffers 0.058 sg13g2_buf_4 ${to}_pin
eco_checkpoint "macro output buffers"
eco_capacitance_repair 0.9 400 sg13g2_buf_4 ${to}_load
eco_checkpoint "capacitance repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The weakest buffer is kept out of this repair: the placement estimate of a net made here can lie far
# below its routed load (the sg13g2_buf_1 cases above)
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
# The second pass is the last one that is extracted before sign-off, so it makes no net that only the
# estimate has seen: in run final-13 its design-rule repair put an sg13g2_buf_2 on a fanout net of the
# BIST compare bit that routed to 373 fF (1.10 ns), and the pass ended at -0.969 ns as extracted against
# -0.611 ns before it. It repairs by sizing and pin swaps, on top of the measured repairs above.
set last_pass [expr {$to eq "eco2"}]
if {!$last_pass} {
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning -max_passes 20
}

# The repair strings buffers in series on the paths that it fails to close: in run final-13's first pass,
# seven sg13g2_buf_2 within a few microns of each other on the clamp prefix's worst path (0.8 ns of its
# -0.611 ns as extracted). They go again, and a repair by sizing and pin swaps alone takes what their
# removal gives.
for {set round 0} {$round < 4} {incr round} {
  set removed [eco_series_buffers 0.0 300 15 0.15]
  eco_checkpoint "series buffers after repair, round $round"
  if {!$removed} break
}
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning -skip_buffering -max_passes 20
eco_checkpoint "repair by sizing"

# The pixel outputs' hold comes from their delay chains and is judged one corner at a time
set_false_path -hold -to [get_ports {po_data[*] po_valid po_sot po_eol}]
repair_timing -hold -hold_margin 0.08 -skip_gate_cloning

# Hold buffers slow the edges that pass them, and in run final-07 the slew misses left after this stage
# (93 of 206 at slow) were SRAM write-data pins behind them, on wires of 450 to 620 um. Design rules are
# repaired once more, and hold again for what that repair took back.
if {!$last_pass} {
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -hold -hold_margin 0.08 -skip_gate_cloning
}
report_check_types -max_slew -max_capacitance -max_fanout
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"

set_reroute_layers
global_route -start_incremental
touch_changed_nets $before
place_changed $masters
global_connect
check_inputs

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------
destroy_changed_wires $before
global_route -end_incremental -allow_congestion
route_changes $to
repair_routed_antennas $to

save_stage $to
# Timing of the result: make ${to}_extract (flow/extract.tcl)
