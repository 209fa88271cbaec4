# ============================================================================
# picture.tcl : DEF and instance boxes of a saved stage for its picture
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]

read_views {typ}
read_db $build/$stage.odb
write_def $build/$stage.def

# One line an instance: kind and box in microns
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set boxes [open $build/$stage.boxes w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad] || [$master getType] in {PAD PAD_SPACER PAD_POWER PAD_INPUT PAD_OUTPUT PAD_INOUT ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
    set kind pad
  } elseif {[$master isFiller]} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $boxes
