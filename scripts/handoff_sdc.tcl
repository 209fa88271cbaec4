# ============================================================================
# handoff_sdc.tcl : constraints of one mode as the final database reads them
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/setup.tcl

set mode    $::env(HANDOFF_MODE)
set corners {slow typ fast}
open_stage final $corners
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The port budgets take a reference register from the propagated tree, so the corners' extractions are
# read before the mode. A database without them (before routing) is read with placement estimates.
set missing [lmap corner $corners { expr {[file readable $build/final_$corner.spef] ? [continue] : $corner} }]
if {[llength $missing]} {
  puts "handoff sdc: no extraction for $missing, placement estimates instead"
  estimate_parasitics -placement
} else {
  foreach corner $corners { read_spef -corner $corner $build/final_$corner.spef }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_mode $mode
write_sdc -no_timestamp $build/final_$mode.sdc
puts "handoff sdc: $mode in $build/final_$mode.sdc"
