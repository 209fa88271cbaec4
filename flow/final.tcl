# ============================================================================
# final.tcl : final database, netlist, DEF, constraints and abstract
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]

set start_stage [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "route"}]
open_stage $start_stage {slow}
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Row fill
# ----------------------------------------------------------------------------
# An ECO on the routed database can open gaps in the rows, so they are closed again here.
# Plain fill only, since decap cells break the kit's Metal1 spacing rule beside the rails.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# Names with the hierarchy's slashes inside are flattened (flow/names.tcl); the ECO stages have done so
# already, and this catches any name made since.
flatten_tool_names

# ----------------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------------
# The router counts no violation on a net that has no guides, so a net left unrouted by an ECO passed
# detailed routing unseen (210 nets in run final-09, found by sign-off's routing and LVS checks). Any
# net of two pins or more without wire stops the stage.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} continue
  lappend unrouted [$net getName]
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets with pins and no wire, [lrange $unrouted 0 4] among them"
}
puts "nets with pins and no wire: 0"

# ----------------------------------------------------------------------------
# Database and layout
# ----------------------------------------------------------------------------
check_inputs
save_stage final
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Row fill, pad spacers, corners and bond pads have no function and no simulation model
set physical_only {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER PAD_SPACER COVER}} {
    lappend physical_only [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build/final.v

# ----------------------------------------------------------------------------
# Constraints and abstract
# ----------------------------------------------------------------------------
write_sdc -no_timestamp $build/final.sdc
write_abstract_lef $build/final.lef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set counts [dict create]
foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getType] }
dict for {type count} $counts { puts [format "final %-14s %8d" $type $count] }
