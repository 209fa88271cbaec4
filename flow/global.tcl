# ============================================================================
# global.tcl : global placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage grid {slow fast}
read_mode func
set block [ord::get_db_block]

# Repair sees the test inputs as free, so that the scan enable and test mode nets get their trees
# and shift paths stay in view; each sign-off mode holds them by case analysis
unset_case_analysis [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Pad nets
# ----------------------------------------------------------------------------
# The board load lies beyond the output pads' Liberty limit by design, and nothing may sit between a port and its pad
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set place_density 0.60
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# The timing-driven placer keeps the buffers of its own repair, which are the chains described below
# and remove_buffers strips every buffer of the design when a name fails to match, so each is passed as
# an instance, looked up by its exact name
set placer_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set buffer [sta::find_instance [$inst getName]]
    if {$buffer eq "NULL" || $buffer eq ""} { error "placer buffer [$inst getName] not found in timing" }
    lappend placer_buffers $buffer
  }
}
set buffers_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_buf_*]]
if {[llength $placer_buffers]} { remove_buffers {*}$placer_buffers }
set buffers_after [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_buf_*]]
puts "placer buffers: [llength $placer_buffers], removed: [expr {$buffers_before - $buffers_after}]"
if {$buffers_before - $buffers_after != [llength $placer_buffers]} { error "remove_buffers took other buffers too" }

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------
# repair_design meets the Liberty fanout limit of 8 by chaining buffers, each taking seven loads and the
# next buffer: reset, select and enable nets came out as chains of ten and more sg13g2_buf_1, 6 ns long
# at slow before any routing. Each net over the limit first gets a tree of its own, its loads split by
# location into groups of at most eight under a buffer at each group's centre, level by level. Nets of up to
# 24 loads are left to repair_design, whose chains there are at most three buffers long and keep the
# critical loads on the driver; a tree level on each of them cost 0.6 ns of setup at placement.
set fanout_limit 8
set tree_threshold 24
set fanout_cell  [[ord::get_db] findMaster sg13g2_buf_4]
set dbu          [$block getDbUnitsPerMicron]
set fanout_count 0

proc spatial_groups {loads count} {
  set columns [expr {int(ceil(sqrt($count)))}]
  set rows    [expr {int(ceil($count / double($columns)))}]
  set by_x [lsort -integer -index 1 [lmap load $loads {list $load {*}[[$load getInst] getLocation]}]]
  set column_size [expr {int(ceil([llength $by_x] / double($columns)))}]
  set groups {}
  for {set first 0} {$first < [llength $by_x]} {incr first $column_size} {
    set column [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $column_size - 1}]]]
    set row_size [expr {int(ceil([llength $column] / double($rows)))}]
    for {set start 0} {$start < [llength $column]} {incr start $row_size} {
      lappend groups [lmap entry [lrange $column $start [expr {$start + $row_size - 1}]] {lindex $entry 0}]
    }
  }
  return $groups
}

proc build_fanout_tree {net} {
  global block fanout_limit fanout_cell fanout_count
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $fanout_limit} return
  set count [expr {min($fanout_limit, int(ceil([llength $loads] / double($fanout_limit))))}]
  foreach group [spatial_groups $loads $count] {
    set x 0.0
    set y 0.0
    foreach load $group {
      lassign [[$load getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x / double([llength $group])}]
      set y [expr {$y + $load_y / double([llength $group])}]
    }
    set buffer [odb::dbInst_create $block $fanout_cell fanout_[incr fanout_count]]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block fanout_net_$fanout_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $group {
      $load disconnect
      $load connect $branch
    }
    build_fanout_tree $branch
  }
}

set clock_pins {CLK GATE GATE_N}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set clocked 0
  set driven 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in $clock_pins} { set clocked 1 }
    if {[$iterm isInputSignal]} { incr loads }
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set driven 1 }
  }
  if {$clocked || !$driven || $loads <= $tree_threshold} continue
  build_fanout_tree $net
}
puts "fanout tree buffers: $fanout_count"

# ----------------------------------------------------------------------------
# Design rules and setup
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage global

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
