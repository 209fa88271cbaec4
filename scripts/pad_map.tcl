# ============================================================================
# pad_map.tcl : pad map of a database with pad ring
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/setup.tcl
source $root/flow/floorplan_settings.tcl

set database [expr {[info exists ::env(PAD_MAP_DATABASE)] ? $::env(PAD_MAP_DATABASE) : "$build/final.odb"}]
set output   [expr {[info exists ::env(PAD_MAP_OUTPUT)] ? $::env(PAD_MAP_OUTPUT) : "$build/final_pads.txt"}]

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} { return [expr {$value / double($::dbu)}] }

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
# Corners and pad fillers are pad spacers, so every other pad class is a bonded pad
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {![string match PAD* $type] || $type eq "PAD_SPACER"} continue
  set box [$inst getBBox]

  set distances [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set offset [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]

  # A signal pad carries its port's net, and a supply pad takes its name from its cell
  set net "--"
  foreach iterm [$inst getITerms] {
    set pad_net [$iterm getNet]
    if {$pad_net eq "NULL" || [$pad_net getSigType] in {POWER GROUND}} continue
    if {[llength [$pad_net getBTerms]]} { set net [$pad_net getName] }
  }
  if {$net eq "--" && [dict exists $supply_masters [$master getName]]} {
    set net [dict get $supply_masters [$master getName]]
  }

  set bond_x "--"
  set bond_y "--"
  set bond [$block findInst "IO_BOND_[$inst getName]"]
  if {$bond ne "NULL"} {
    set bond_box [$bond getBBox]
    set bond_x [format %.3f [microns [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]]]
    set bond_y [format %.3f [microns [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]]]
  }

  lappend rows [list $edge $offset $net [$master getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
    $bond_x $bond_y [$inst getName]]
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
# West and east edges run south to north, north and south edges west to east
set out [open $output.tmp w]
puts $out "# pad map of [$block getName] from $database"
puts $out [format "%-7s %5s %10s  %-12s %-20s %11s %11s %10s %10s  %s" \
  "# edge" order offset_um net cell centre_x_um centre_y_um bond_x_um bond_y_um instance]
set count 0
foreach edge {west east north south} {
  set order 0
  foreach row [lsort -index 1 -integer [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge offset net cell centre_x centre_y bond_x bond_y name
    incr order
    incr count
    puts $out [format "%-7s %5d %10.3f  %-12s %-20s %11.3f %11.3f %10s %10s  %s" \
      $edge $order [microns $offset] $net $cell $centre_x $centre_y $bond_x $bond_y $name]
  }
}
close $out
file rename -force $output.tmp $output
puts "pad map: $count pads in $output"
