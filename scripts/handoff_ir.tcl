# ============================================================================
# handoff_ir.tcl : static IR drop of the core rails, pad-fed
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/setup.tcl

set activity [expr {[info exists ::env(HANDOFF_SAIF)] ? $::env(HANDOFF_SAIF) : "$build/handoff_power/workload.saif"}]
set scope    [expr {[info exists ::env(HANDOFF_SCOPE)] ? $::env(HANDOFF_SCOPE) : "mpe_tb/dut"}]

proc fail {message} {
  puts "handoff ir: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
set_thread_count $threads
read_views {typ}
read_db $build/final.odb
read_mode func
set block [ord::get_db_block]

set spef $build/final_typ.spef
if {[file readable $spef]} {
  read_spef -corner typ $spef
  set parasitics [file tail $spef]
} else {
  set_wire_rc_calibrated
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Full-load activity
# ----------------------------------------------------------------------------
if {![file readable $activity]} { fail "cannot read $activity" }
read_saif -scope $scope $activity

# The reader reports its matches only as text, so the summary is parsed
set min_annotated_pct 95
report_activity_annotation > $build/handoff_ir_annotation.txt
set channel [open $build/handoff_ir_annotation.txt]
set text [read $channel]
close $channel
set pins_total 0
set pins_annotated 0
foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $text] {
  incr pins_total $count
  if {$source eq "saif"} { set pins_annotated $count }
}
if {$pins_total == 0 || 100.0 * $pins_annotated / $pins_total < $min_annotated_pct} {
  fail "$pins_annotated of $pins_total pins have activity from $activity, $min_annotated_pct % needed"
}

# ----------------------------------------------------------------------------
# Sources at the core supply pads
# ----------------------------------------------------------------------------
# The grid stage makes every TopMetal strap a pin of its net, and the solver takes pins as sources, which
# would hold the whole mesh at the supply. In this session, which saves nothing, the sources move to the
# core-side supply pins of the five VDD and five VSS pad cells.
set source_pads [dict create VDD {sg13g2_IOPadVdd vdd} VSS {sg13g2_IOPadVss vss}]
set die [$block getDieArea]

# The half of a pad cell away from the die edge holds its buses, the other half its bond side
proc on_core_side {box shape} {
  global die
  set distances [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
    west    { return [expr {[$shape xMin] >= $middle_x}] }
    east    { return [expr {[$shape xMax] <= $middle_x}] }
    south   { return [expr {[$shape yMin] >= $middle_y}] }
    default { return [expr {[$shape yMax] <= $middle_y}] }
  }
}

dict for {net pad} $source_pads {
  lassign $pad master pin
  set bterm [$block findBTerm $net]
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set source [odb::dbBPin_create $bterm]
    $source setPlacementStatus FIRM
    foreach geometry [[$inst findITerm $pin] getGeometries] {
      lassign $geometry layer shape
      if {[on_core_side [$inst getBBox] $shape]} {
        odb::dbBox_create $source $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    incr count
  }
  if {$count != 5} { fail "$count $master pads, 5 expected" }
}

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------
# Every instance draws its power from the workload at its own supply pins. The pad cells' share is drawn
# mostly from IOVDD on silicon, but it stays on the core rails here, which errs on the high side.
set scene [sta::find_scene typ]
set core_power 0.0
set pad_power  0.0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst $scene] end]
  if {[string match PAD* [[[sta::sta_to_db_inst $inst] getMaster] getType]]} {
    set pad_power [expr {$pad_power + $power}]
  } else {
    set core_power [expr {$core_power + $power}]
  }
}

# ----------------------------------------------------------------------------
# The kit's sheet and cut resistances
# ----------------------------------------------------------------------------
# set_wire_rc_calibrated (flow/setup.tcl) gives the wire estimate its per-micron values through set_layer_rc,
# which writes them into the database's technology as sheet and cut resistances, and every stage saves
# them: run final-17's final database reads 1.367 ohm a square on Metal1 against the kit's 0.135, 0.507 on
# Metal2 against 0.103, and 2 ohm a cut on Via1 to Via4 against 20. The solver takes the technology's
# values, so each layer gets the kit's own again here, from the technology LEF that the flow reads.
set tech_lef [lsearch -inline -glob $lef_files *_tech.lef]
if {$tech_lef eq "" || ![file readable $tech_lef]} { fail "no readable technology LEF among $lef_files" }
set channel [open $tech_lef]
set lef_text [read $channel]
close $channel
set restored {}
set layer_name ""
foreach line [split $lef_text \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;$} $line -> value]} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { fail "layer $layer_name of $tech_lef is not in the database" }
    lappend restored [format "%s %.4g>%.4g" $layer_name [$layer getResistance] $value]
    $layer setResistance $value
  }
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {[lsearch -glob $restored "$name *"] < 0} { fail "no resistance for $name in $tech_lef" }
}
puts "handoff ir: kit resistances restored (ohm a square or a cut, database>kit): [join $restored {, }]"

# ----------------------------------------------------------------------------
# Drop at full load and above
# ----------------------------------------------------------------------------
# The static grid is linear in its load currents, so the drop at 1.25 times full load is the full-load
# solution scaled. Overriding each instance's power instead added the override to the timer's power.
set supply 1.2
set scales {1.0 1.25}
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typ
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typ

set report [open $build/handoff_ir_data.txt w]
puts $report "source [file normalize $build/final.odb] $parasitics [file normalize $activity]"
foreach {net level} [list VDD $supply VSS 0.0] {
  set voltages $build/handoff_ir_$net.csv
  analyze_power_grid -net $net -corner typ -voltage_file $voltages

  # The worst supply pin, from the solver's voltage at every instance pin
  set channel [open $voltages]
  gets $channel
  set worst -1.0
  set total 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $level)}]
    set total [expr {$total + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set location [lrange $fields 0 end-1]
    }
  }
  close $channel
  if {$count == 0} { fail "no pin voltages in $voltages" }
  lassign $location instance terminal layer x y
  foreach scale $scales {
    puts $report [format "ir %s %.2f %.4f %.4f %.4f %.4f %s %s %s %s/%s" $net $scale [expr {1e3 * $scale * $core_power}] \
      [expr {1e3 * $scale * $pad_power}] [expr {1e3 * $scale * $worst}] [expr {1e3 * $scale * $total / $count}] \
      $x $y $layer $instance $terminal]
  }
}
close $report
puts [format "handoff ir: %.3f mW core and %.3f mW pad power, drops in %s" [expr {1e3 * $core_power}] \
  [expr {1e3 * $pad_power}] $build/handoff_ir_data.txt]
