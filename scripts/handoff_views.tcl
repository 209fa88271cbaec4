# ============================================================================
# handoff_views.tcl : die abstract and netlists of the final database
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/setup.tcl

open_stage final {typ}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The grid stage makes its straps pins of VDD and VSS. At the die's boundary only the bond pads are pins,
# so every other supply pin is dropped in this session, which saves nothing.
set bond_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} { lappend bond_boxes [$inst getBBox] }
}

proc on_bond_pad {pin} {
  foreach box [$pin getBoxes] {
    set inside 0
    foreach bond $::bond_boxes {
      if {[$box xMin] >= [$bond xMin] && [$box xMax] <= [$bond xMax] && [$box yMin] >= [$bond yMin] && [$box yMax] <= [$bond yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} { return 0 }
  }
  return 1
}

set dropped 0
foreach bterm [$block getBTerms] {
  set strays [lmap pin [$bterm getBPins] { expr {[on_bond_pad $pin] ? [continue] : $pin} }]
  if {[llength $strays] == [llength [$bterm getBPins]]} {
    puts "handoff views: [$bterm getName] has no pin on a bond pad"
    continue
  }
  foreach pin $strays { odb::dbBPin_destroy $pin }
  incr dropped [llength $strays]
}
puts "handoff views: $dropped pins off the bond pads dropped"

# The die is placed whole, so every layer that it uses is blocked over the whole die
write_abstract_lef -bloat_occupied_layers $build/final_abstract.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Row fill, pad fill, corners and bond pads have no function and no simulation model
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER PAD_SPACER COVER} || [string match ENDCAP* [$master getType]]} {
    lappend physical_only [$master getName]
  }
}
set physical_only [lsort -unique $physical_only]
write_verilog -remove_cells $physical_only $build/final_netlist.v
write_verilog -include_pwr_gnd $build/final_netlist_physical.v

puts "handoff views: [llength [$block getInsts]] instances, physical only: $physical_only"
