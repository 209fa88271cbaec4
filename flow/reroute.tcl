# ============================================================================
# reroute.tcl : incremental routing after changes to a routed database
# ============================================================================

proc set_reroute_layers {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.10
}

proc route_arguments {stage} {
  global build
  return [list -output_drc $build/${stage}_drc.rpt -verbose 1]
}

# Detailed routing after an ECO's changes. The router can stop with DRT-0206, a pin that a net's
# wires no longer reach, on a net with a non-default rule after it has ripped up nets around the
# changes. Every such net then loses its wires and is routed once more from its guides.
proc route_changes {stage} {
  if {![catch {detailed_route {*}[route_arguments $stage]} message]} return
  if {![string match *DRT-0206* $message]} { error $message }
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "detailed route stopped with $message: wires destroyed on $destroyed nets with a non-default rule"
  detailed_route {*}[route_arguments $stage]
}

# Wires as routed break the ratio on some nets that the global route passed. Diodes are placed while the
# rows are still open, and only their nets are routed again.
proc repair_routed_antennas {stage} {
  global build
  for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    puts "antenna round $round: $violations nets"
    if {!$violations} break
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route {*}[route_arguments $stage]
  }
  check_antennas -report_file $build/${stage}_antenna.rpt
}

# Each signal net's pins and their cells' masters and locations, to find the nets that an ECO touched
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Nets whose pins changed lose their wires, so that the router takes them from the new guides. The rest
# keep theirs. The router reads back its own off-grid access to macro and pad pins on this version.
proc destroy_changed_wires {before} {
  set destroyed 0
  set after [net_signatures]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "wires destroyed on changed nets: $destroyed"
  return $destroyed
}

# In run final-05 the ECO's router stopped with DRT-1010 (non-orthogonal wires) on nets of macro and pad
# pins. That session had extracted the routed database before routing it again, and extraction drops the
# router's patches, so the segments it read back were not the routed ones; the ECO stages now take their
# parasitics from flow/extract.tcl instead. Every net on a macro or pad pin still loses its wire before a
# routed database is routed again, since the cause of the DRT-1010 was not proved.
proc destroy_pin_access_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isPad]} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
        break
      }
    }
  }
  puts "wires destroyed on macro and pad pin nets: $destroyed"
}

# New and resized cells are legalized; every other cell keeps its place
proc place_changed {masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}
