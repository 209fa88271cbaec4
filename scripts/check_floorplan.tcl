# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/setup.tcl
source $root/flow/floorplan_settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set utilization_target 52.0
set utilization_band   3.0
set minimum_halo       10.0
set channel_target     130.0
set channel_tolerance  2.0
set scan_chains        16
set top_signal_layer   Metal5
set supply_pads        [dict create west {IOVDD 1 IOVSS 1} east {IOVDD 1 IOVSS 1} \
                                    north {VDD 2 VSS 2} south {VDD 3 VSS 3}]

read_views {slow}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc verdict {name problems detail} {
  global failures
  foreach problem [lrange $problems 0 19] { puts "  $problem" }
  puts [format "floorplan %-12s %-4s %s" $name [expr {[llength $problems] ? "FAIL" : "PASS"}] $detail]
  if {[llength $problems]} { incr failures }
}

proc microns {value} { return [expr {$value / double($::dbu)}] }

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller]} {
    lappend cells $inst
  } else {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set problems {}
if {abs($utilization - $utilization_target) > $utilization_band} {
  lappend problems [format "utilization %.1f %% is outside %.1f +/- %.1f %%" $utilization $utilization_target $utilization_band]
}
verdict utilization $problems [format "%.1f %% of the core (cells and macros), target %.1f %%" $utilization $utilization_target]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set problems {}
if {$macro_halo < $minimum_halo} { lappend problems "flow halo $macro_halo um is below $minimum_halo um" }
set halo [expr {round($minimum_halo * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend problems "[$inst getName] lies within $minimum_halo um of [$macro getName]"
    }
  }
}
verdict halos $problems "no cell within $minimum_halo um of a macro"

# ----------------------------------------------------------------------------
# Pad sides
# ----------------------------------------------------------------------------
proc side_of {box} {
  global die
  set gaps [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set nearest ""
  foreach {side gap} $gaps {
    if {$nearest eq "" || $gap < $best} { set nearest $side; set best $gap }
  }
  return $nearest
}

proc expected_side {port} {
  if {$port eq "clk"} { return south }
  if {[string match pi_* $port]} { return west }
  if {[string match po_* $port]} { return east }
  return north
}

set problems {}
set south_pads {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net  [$port getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pad ""
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
  }
  if {$pad eq ""} { lappend problems "$name has no pad"; continue }
  set want [expected_side $name]
  set have [side_of [$pad getBBox]]
  if {$have ne $want} { lappend problems "$name pad is on the $have edge, expected $want" }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[side_of $shape] ne $want} { lappend problems "$name pin is on the [side_of $shape] edge, expected $want" }
    }
  }
  if {$have eq "south"} { lappend south_pads [list [[$pad getBBox] xMin] $name] }
}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $supply_masters $master]} {
    dict incr counts "[side_of [$inst getBBox]] [dict get $supply_masters $master]"
  }
}
dict for {side kinds} $supply_pads {
  dict for {kind count} $kinds {
    set have [expr {[dict exists $counts "$side $kind"] ? [dict get $counts "$side $kind"] : 0}]
    if {$have != $count} { lappend problems "$have $kind pads on the $side edge, expected $count" }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $supply_masters [[$inst getMaster] getName]] && [side_of [$inst getBBox]] eq "south"} {
    lappend south_pads [list [[$inst getBBox] xMin] [$inst getName]]
  }
}
if {[lindex [lsort -integer -index 0 $south_pads] 0 1] ne "clk"} { lappend problems "clk is not the west-most south pad" }
verdict pads $problems "every port and supply pad on its edge, clk west-most on the south"

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
set problems {}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set rows [dict create]
foreach macro $macros {
  set name [string map {\\ ""} [$macro getName]]
  if {![regexp $macro_role_pattern $name -> buffer index]} { lappend problems "$name has no role"; continue }
  lassign [dict get $macro_roles $index] bank half
  dict set rows "$buffer $half $bank" $macro
  set box [$macro getBBox]
  set want [expr {$bank eq "even" ? "R0" : "MX"}]
  if {[$macro getOrient] ne $want} { lappend problems "$name ($bank bank) is [$macro getOrient], expected $want" }
  set west [expr {[$box xMax] <= $core_middle}]
  if {$west != ($half eq "low")} { lappend problems "$name ($half half) is in the wrong block" }
}
foreach buffer {0 1 2} {
  foreach half {low high} {
    if {![dict exists $rows "$buffer $half even"] || ![dict exists $rows "$buffer $half odd"]} continue
    set even [[dict get $rows "$buffer $half even"] getBBox]
    set odd  [[dict get $rows "$buffer $half odd"] getBBox]
    set channel [microns [expr {[$even yMin] - [$odd yMax]}]]
    if {abs($channel - $channel_target) > $channel_tolerance} {
      lappend problems [format "buffer %d %s half: channel %.2f um, expected %.0f um" $buffer $half $channel $channel_target]
    }
    if {[$even xMin] != [$odd xMin]} { lappend problems "buffer $buffer $half half: banks are not aligned" }
  }
  if {$buffer > 0 && [dict exists $rows "$buffer low even"] && [dict exists $rows "[expr {$buffer - 1}] low odd"]} {
    set above [[dict get $rows "[expr {$buffer - 1}] low odd"] getBBox]
    set below [[dict get $rows "$buffer low even"] getBBox]
    if {[$below yMax] > [$above yMin]} { lappend problems "buffer $buffer is not below buffer [expr {$buffer - 1}]" }
  }
}
if {[dict size $rows] != 12} { lappend problems "[dict size $rows] macro roles found, expected 12" }
verdict macros $problems "even banks R0 above odd banks MX, $channel_target um channels, low halves west"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain_flops $inst
  }
}
set heads 0
set stitched 0
foreach flop $scan_flops {
  set net [[$flop findITerm SCD] getNet]
  if {$net eq "NULL"} continue
  incr stitched
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} { incr heads }
}
set problems {}
foreach flop [lrange $plain_flops 0 19] { lappend problems "[$flop getName] is not a scan flop" }
if {$stitched == 0} {
  set detail "[llength $scan_flops] scan flops, chains not stitched yet"
} else {
  if {$stitched != [llength $scan_flops]} { lappend problems "[expr {[llength $scan_flops] - $stitched}] scan flops are off the chains" }
  if {$heads != $scan_chains} { lappend problems "$heads chains, expected $scan_chains" }
  set detail "$heads chains over $stitched scan flops"
}
verdict scan $problems $detail

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set problems {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach {use layers} [list signal $signal_layers clock $clock_layers] {
  if {[[$tech findLayer [lindex $layers end]] getRoutingLevel] > $top_level} {
    lappend problems "flow routes $use nets up to [lindex $layers end]"
  }
}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$port getName] pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}
# Decoder opcodes 0 to 3 are wire segments, and 12 ends the wire
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode > 3} continue
    if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] is routed on [[$decoder getLayer] getName]"
      break
    }
  }
}
verdict layers $problems "signals, clocks and ports at or below $top_signal_layer"

if {$failures} { exit 1 }
