# ============================================================================
# floorplan.tcl : die, pad ring, macro rows and tracks
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] floorplan_settings.tcl]

set_thread_count $threads
read_views {slow}
read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# Buffers from synthesis are removed here; repair_design rebuilds fanout trees after placement
remove_buffers

# Cell count without buffers, pads and macros
set cell_report [open $build/floorplan_cells.txt w]
set counts [dict create logic 0 buffers 0 sequential 0 macros 0 pads 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master isPad] || [string match sg13g2_IOPad* $name]} {
    dict incr counts pads
  } elseif {[string match sg13g2_buf_* $name]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
    if {[$master isSequential]} { dict incr counts sequential }
  }
}
dict for {kind count} $counts { puts $cell_report [format "%-8s %8d" $kind $count] }
close $cell_report

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach layer $grid_layers { make_tracks $layer }

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
# Supply nets exist before the ring is joined, so that abutment lands on them
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$|^VDDARRAY!$}
add_global_connection -net VSS   -pin_pattern {^VSS!$}
global_connect
foreach name {VDD VSS IOVDD IOVSS} {
  set net [$block findNet $name]
  $net setSpecial
  odb::dbBTerm_create $net $name
}

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $pad_ring_offset

# Supply pads are interchangeable, so each edge takes the next one of its kind
set supply_pads [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {[dict exists $supply_masters $master]} {
    dict lappend supply_pads [dict get $supply_masters $master] $inst
  }
}

set die_width  [expr {[lindex $die_area 2] - [lindex $die_area 0]}]
set die_height [expr {[lindex $die_area 3] - [lindex $die_area 1]}]
set pad_start  [expr {$pad_ring_offset + $pad_corner}]

foreach {row edge} {IO_WEST west IO_EAST east IO_NORTH north IO_SOUTH south} {
  set entries [dict get $pad_map $edge]
  set count   [llength $entries]
  set length  [expr {($edge in {west east} ? $die_height : $die_width) - 2 * $pad_start}]
  set pitch   [expr {int(floor($length / $count))}]
  set margin  [expr {int(floor(($length - ($count - 1) * $pitch - $pad_width) / 2))}]
  set index 0
  foreach entry $entries {
    if {[dict exists $supply_pads $entry]} {
      set inst [lindex [dict get $supply_pads $entry] 0]
      dict set supply_pads $entry [lrange [dict get $supply_pads $entry] 1 end]
    } else {
      set inst ""
      set net [[$block findBTerm $entry] getNet]
      foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set inst [$iterm getInst] }
      }
    }
    if {$inst eq ""} { error "no pad for $entry on the $edge edge" }
    place_pad -row $row -location [expr {$pad_start + $margin + $index * $pitch}] [$inst getName]
    incr index
  }
}
dict for {kind left} $supply_pads {
  if {[llength $left]} { error "[llength $left] $kind pads are not in the pad map" }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} { place_io_fill -row $row {*}$pad_fillers }
connect_by_abutment

# The kit's pad cells have no opening of their own, so a bond pad sits outside each one
set bonded [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond mpe_bondpad -offset "5.0 -$bond_pad_size" $bonded
remove_io_rows

# ----------------------------------------------------------------------------
# Tile buffer macros
# ----------------------------------------------------------------------------
# Each macro's role comes from its instance name; the even bank of a buffer sits above the odd bank
set macro_origin_y [dict create]
set y [expr {[$core yMax] / double($dbu) - $macro_top_margin}]
foreach buffer {0 1 2} {
  set even_y [expr {$y - $macro_height}]
  set odd_y  [expr {$even_y - $channel_width - $macro_height}]
  dict set macro_origin_y $buffer even $even_y
  dict set macro_origin_y $buffer odd  $odd_y
  set y [expr {$odd_y - $buffer_gap}]
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  if {![regexp $macro_role_pattern [string map {\\ ""} [$inst getName]] -> buffer macro]} {
    error "[$inst getName] does not match the macro naming"
  }
  lassign [dict get $macro_roles $macro] bank half
  set x [expr {[$core xMin] / double($dbu) + [dict get $macro_block_x $half]}]
  set y [dict get $macro_origin_y $buffer $bank]
  set x [expr {round($x / $track_pitch_x) * $track_pitch_x}]
  set y [expr {[$core yMin] / double($dbu) + round(($y - [$core yMin] / double($dbu)) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $bank_orientation $bank] -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 12} { error "placed $placed tile buffer macros, expected 12" }

# Synthesis leaves one tie cell for each constant, so each load gets its own copy beside it
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
global_connect

# Rows are cut around each macro and its halo, so no cell lands in the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Between two buffer groups both macros turn their backs to the gap, and over the macros Metal2 to
# Metal4 are blocked. A cell placed in the gap can reach the channels only across a macro. Run final-04
# had its 14 Metal5 shorts beside the gap between buffers A and B, and the next placement put 771 cells
# in the gaps and overflowed 2,111 times, all in gcells of no capacity over the macros. The gaps
# therefore take no cells.
set gaps 0
set boxes [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set halo [expr {round($macro_halo * $dbu)}]
foreach lower $boxes {
  foreach upper $boxes {
    lassign $lower x0 low_bottom x1 low_top
    lassign $upper ux0 up_bottom ux1 up_top
    if {$ux0 != $x0 || $up_bottom <= $low_top || $up_bottom - $low_top > round(($buffer_gap + 1.0) * $dbu)} continue
    odb::dbBlockage_create $block [expr {$x0 - $halo}] $low_top [expr {$x1 + $halo}] $up_bottom
    incr gaps
  }
}
if {$gaps != 4} { error "found $gaps gaps between buffer groups, expected 4" }
puts "placement blockages between buffer groups: $gaps"

save_stage floorplan
