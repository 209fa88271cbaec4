# ============================================================================
# check_layout.tcl : legal macros and cells, connected supplies
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
set failures 0

set_thread_count $threads
read_views {slow}
read_db $database
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

proc report {name count detail} {
  global failures
  puts [format "check %-24s %4d %s" $name $count $detail]
  if {$count} { incr failures }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { lappend illegal "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} { lappend illegal "$name is off the manufacturing grid" }
  if {[$macro getOrient] ni {R0 MX MY R180}} { lappend illegal "$name is turned [$macro getOrient]" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
foreach item $illegal { puts "  $item" }
report macros [llength $illegal] "illegal of [llength $macros] macros"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set placement_failed [catch {tee -quiet -variable placement_report {check_placement -verbose}} reason]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$placement_failed} { puts "  $reason" }
puts [string trim $placement_report]
report placement [expr {$placement_failed + $unplaced}] "failures ($unplaced unplaced instances)"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  set grid_failed [catch {tee -quiet -variable grid_report "check_power_grid -net $net"} reason]
  puts [string trim $grid_report]
  if {$grid_failed} { puts "  $reason" }
  report "grid $net" $grid_failed "unconnected shapes or instances"
}

# Every supply pin sits on a special net of its own kind
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $loose 0 19] { puts "  $pin" }
report "supply pins" [llength $loose] "not on a supply net of their kind"

if {$failures} { exit 1 }
