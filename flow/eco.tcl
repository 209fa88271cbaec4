# ============================================================================
# eco.tcl : timing repair on extracted parasitics, then routing again
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage route {slow fast}
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Extracted, the routed design carries about twice the wire capacitance per micron that the LEF's
# layer values give the estimates, and misses setup by up to 8.6 ns on long nets with weak drivers,
# so it is repaired against its own parasitics. The extraction reaches the timer only through a SPEF.
remove_fillers
array set master_before {}
foreach inst [$block getInsts] { set master_before([$inst getName]) [[$inst getMaster] getName] }

extract_parasitics -ext_model_file $rules
write_spef $build/eco_route.spef
read_spef $build/eco_route.spef
report_tns
report_wns
report_worst_slack -min

# Nets that repair changes are estimated again with the calibrated values that open_stage has set
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_gate_cloning

# The pixel outputs' hold comes from their delay chains and is judged one corner at a time
set_false_path -hold -to [get_ports {po_data[*] po_valid po_sot po_eol}]
repair_timing -hold -hold_margin 0.05 -skip_gate_cloning

# Only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists master_before($name)]} continue
  if {$master_before($name) ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "eco: [expr {[llength [$block getInsts]] - [array size master_before]}] cells added"
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------
# The router can't read back its own off-grid access to macro and pad pins (DRT-1010), so an
# incremental route is not possible and every signal net is routed again.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/eco_congestion.rpt -verbose
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file $build/eco_antenna.rpt
extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
