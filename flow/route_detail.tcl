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
# Metal5 shorts
# ----------------------------------------------------------------------------
# A net that global routing sent across an SRAM with overflow ends as Metal5 jogs across the macro
# grid's straps, since Metal2 to Metal4 are blocked there. Such nets lose their wires and are routed
# again alone, around the macros, against the finished wiring. On run final-04's routed database this
# took its 14 shorts on five nets to none.
set text ""
if {[file exists $build/route_drc.rpt]} {
  set report [open $build/route_drc.rpt]
  set text [read $report]
  close $report
}
set shorted {}
foreach {- sources} [regexp -all -inline {Short\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer Metal5} $text] {
  foreach source [split $sources " "] {
    set name [string range $source 4 end]
    if {$name ni {VDD VSS} && $name ni $shorted} { lappend shorted $name }
  }
}
puts "nets with Metal5 shorts: [llength $shorted]"
if {[llength $shorted]} {
  foreach name $shorted { odb::dbWire_destroy [[$block findNet $name] getWire] }
  global_route -congestion_iterations 30 -allow_congestion
  detailed_route {*}[route_arguments route]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_routed_antennas route

check_inputs
save_stage route
