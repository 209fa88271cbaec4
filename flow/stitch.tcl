# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage place {slow fast}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set chain_count   16
set column_width  48.0
set lockup_cell   sg13g2_dllrq_1
set output_cell   sg13g2_mux2_1
set scan_flop     sg13g2_sdfrbpq_*
set first_stage   */stage_reg
set gate_penalty  60.0

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc pad_pin {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [$inst findITerm $pin] }
  }
  error "no pad on port $port"
}

# A flop's clock root is the pad or clock mux that its clock comes from, through gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while 1 {
    set source [driver_of $net]
    if {$source eq "NULL"} { error "clock of [$inst getName] has no driver" }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_IOPad* $master] || [string match *mux2* $master]} {
      return [list [$cell getName] $inverted]
    }
    if {[string match sg13g2_inv* $master]} { incr inverted }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL"} { error "clock of [$inst getName] passes $master" }
    set net [$input getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns run west to east, alternately south to north and back
proc serpentine {insts column} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set index [expr {$x / $column}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

# From the first flop of the serpentine, each next flop is the nearest one left, where a flop under
# another clock gate counts the penalty on top of its distance. A link between two gates' trees carries
# their skew as a hold requirement in shift. On the placed design of run final-04's flow the serpentine
# alone changed gate at 5,548 of its links with 216 mm of link length, grouping by gate gave 453 changes
# for 681 mm, and a penalty of 60 um gives about 1,700 changes for some 240 mm.
proc gate_of {inst} {
  set source [driver_of [[$inst findITerm CLK] getNet]]
  if {$source eq "NULL"} { return "" }
  return [[$source getInst] getName]
}

proc nearest_order {insts column penalty} {
  global dbu
  set ordered [serpentine $insts $column]
  if {[llength $ordered] < 3} { return $ordered }
  set xs {}
  set ys {}
  set gates {}
  foreach inst $ordered {
    lassign [centre $inst] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
    lappend gates [gate_of $inst]
  }
  set left {}
  for {set index 1} {$index < [llength $ordered]} {incr index} { lappend left $index }
  set current 0
  set chain [list 0]
  while {[llength $left]} {
    set x0 [lindex $xs $current]
    set y0 [lindex $ys $current]
    set g0 [lindex $gates $current]
    set best_position 0
    set best_cost 1e18
    set position 0
    foreach index $left {
      set cost [expr {abs([lindex $xs $index] - $x0) + abs([lindex $ys $index] - $y0)}]
      if {[lindex $gates $index] ne $g0} { set cost [expr {$cost + $penalty}] }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_position $position
      }
      incr position
    }
    set current [lindex $left $best_position]
    set left [lreplace $left $best_position $best_position]
    lappend chain $current
  }
  return [lmap index $chain {lindex $ordered $index}]
}

proc by_height {insts} {
  set keyed {}
  foreach inst $insts { lappend keyed [list [lindex [centre $inst] 1] $inst] }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] { lappend ordered [lindex $item 1] }
  return $ordered
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists" }
  return $net
}

# The pixel clock after its mux: pi_clk in func and bist, clk in test mode
proc pixel_clock_net {} {
  foreach iterm [[[pad_pin pi_clk p2c] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match *mux2* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { return [$pin getNet] }
    }
  }
  error "no clock mux on pi_clk"
}

# A pad's centre pulled just inside the core, where rows are
proc place_inside {inst iterm} {
  global core dbu
  lassign [centre [$iterm getInst]] x y
  set margin [expr {round(4.0 * $dbu)}]
  $inst setLocation [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
                    [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $inst setPlacementStatus PLACED
}

proc place_near {inst iterm} {
  lassign [centre [$iterm getInst]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Flops by clock root
# ----------------------------------------------------------------------------
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match $scan_flop [[$inst getMaster] getName]]} continue
  lassign [clock_root $inst] clock_name inverted
  dict lappend groups [list $clock_name $inverted] $inst
}
dict for {key insts} $groups { puts "clock root $key: [llength $insts] flops" }

set core_root [lindex [[pad_pin clk p2c] getInst] 0]
set core_key  [list [$core_root getName] 0]
if {![dict exists $groups $core_key]} { error "no flop on the core clock" }

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------
# Each other root's flops start the chain nearest to them, falling-edge flops first, so that a chain
# changes clock root once, through a lockup latch, and a falling-edge flop never follows a rising one.
set total 0
dict for {key insts} $groups { incr total [llength $insts] }
set quota   [expr {int(ceil($total / double($chain_count)))}]
set stripe  [expr {([$core yMax] - [$core yMin]) / double($chain_count)}]

set clock_names {}
dict for {key insts} $groups {
  if {$key ne $core_key} { lappend clock_names [lindex $key 0] }
}
set clock_names [lsort -unique $clock_names]

for {set chain 0} {$chain < $chain_count} {incr chain} { set head($chain) {} }
foreach clock_name $clock_names {
  set members {}
  foreach edge {1 0} {
    if {[dict exists $groups [list $clock_name $edge]]} { lappend members {*}[dict get $groups [list $clock_name $edge]] }
  }
  # A root larger than half a chain is shared by the chains under it
  set parts [expr {int(ceil([llength $members] / ($quota / 2.0)))}]
  set sorted [by_height $members]
  set size [expr {int(ceil([llength $sorted] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set slice [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set sum 0
    foreach inst $slice { incr sum [lindex [centre $inst] 1] }
    set chain [expr {int((($sum / double([llength $slice])) - [$core yMin]) / $stripe)}]
    set chain [expr {min(max($chain, 0), $chain_count - 1)}]
    while {[llength $head($chain)]} { set chain [expr {($chain + 1) % $chain_count}] }
    set falling {}
    set rising {}
    foreach inst $slice {
      if {[lindex [clock_root $inst] 1] % 2} { lappend falling $inst } else { lappend rising $inst }
    }
    set head($chain) [concat [serpentine $falling [expr {round($column_width * $dbu)}]] \
                             [serpentine $rising  [expr {round($column_width * $dbu)}]]]
  }
}

# Core-clock flops fill each chain to an even share of all flops, in stripes from south to north
set core_flops [by_height [dict get $groups $core_key]]
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set count [expr {$chain == $chain_count - 1 ? [llength $core_flops] - $taken : $length - [llength $head($chain)]}]
  set tail($chain) [nearest_order [lrange $core_flops $taken [expr {$taken + $count - 1}]] [expr {round($column_width * $dbu)}] $gate_penalty]
  incr taken $count
  # A synchronizer's first stage must not drive the scan output
  for {set index [expr {[llength $tail($chain)] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $first_stage [[lindex $tail($chain) $index] getName]]} break
  }
  set last [lindex $tail($chain) $index]
  set tail($chain) [concat [lreplace $tail($chain) $index $index] [list $last]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set tie_master    [[ord::get_db] findMaster [lindex $tie_high 0]]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set output_master [[ord::get_db] findMaster $output_cell]
set test_mode_net [[pad_pin test_mode p2c] getNet]

set report [open $build/scan_chains.txt w]
puts $report "# chain <index> <scan_in port> <scan_out port> <flops> <lockups>"
puts $report "# element <index> <position> <instance> flop|lockup"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in  "pi_data\[$chain\]"
  set scan_out "po_data\[$chain\]"
  set elements {}
  set previous [[pad_pin $scan_in p2c] getNet]

  set order [concat $head($chain) $tail($chain)]
  set chain_lockups 0

  # A falling-edge flop at the head would take the tester's bit at the falling edge of the cycle in which it
  # changes when the tester drives early in the cycle, and a cycle later when it drives late, so the chain's
  # length would depend on the tester's edge. A latch open while the clock is low holds the bit through the
  # high phase: the head then takes the bit driven anywhere in the previous cycle, as a rising-edge flop would.
  # The latch sits at the pi_data pad on the pixel clock, so that in func mode it is one more pi_clk port
  # register rather than a crossing into the SPI or TAP clock.
  set first [lindex $order 0]
  if {[lindex [clock_root $first] 1] % 2} {
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_head_$chain"]
    set tie   [odb::dbInst_create $block $tie_master "scan_lockup_head_tie_$chain"]
    set tie_net [new_net "scan_lockup_head_reset_$chain"]
    [$tie findITerm [lindex $tie_high 1]] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [pixel_clock_net]
    [$latch findITerm D] connect $previous
    set previous [new_net "scan_lockup_head_q_$chain"]
    [$latch findITerm Q] connect $previous
    place_inside $latch [pad_pin $scan_in p2c]
    place_inside $tie [pad_pin $scan_in p2c]
    lappend elements [list [$latch getName] lockup]
    incr lockups
    incr chain_lockups
  }

  foreach inst $order {
    # Leaving the head's clock root, the last head flop's data is held by a latch on its own clock
    if {[llength $head($chain)] && $inst eq [lindex $tail($chain) 0]} {
      set source [lindex $head($chain) end]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      set tie_net [new_net "scan_lockup_reset_$chain"]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [new_net "scan_lockup_q_$chain"]
      [$latch findITerm Q] connect $previous
      place_near $latch [$source findITerm Q]
      place_near $tie [$source findITerm Q]
      lappend elements [list [$latch getName] lockup]
      incr lockups
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
    lappend elements [list [$inst getName] flop]
  }

  # The output pad takes the chain's end in test mode and the functional data otherwise
  set pad_input [pad_pin $scan_out c2p]
  set functional [$pad_input getNet]
  set select [odb::dbInst_create $block $output_master "scan_out_mux_$chain"]
  $pad_input disconnect
  set pad_net [new_net "scan_out_pad_$chain"]
  $pad_input connect $pad_net
  [$select findITerm X]  connect $pad_net
  [$select findITerm A0] connect $functional
  [$select findITerm A1] connect $previous
  [$select findITerm S]  connect $test_mode_net
  place_near $select $pad_input

  set flops [expr {[llength $elements] - $chain_lockups}]
  puts $report "chain $chain $scan_in $scan_out $flops $chain_lockups"
  set position 0
  foreach element $elements {
    puts $report "element $chain $position [lindex $element 0] [lindex $element 1]"
    incr position
  }
  puts "chain $chain: $flops flops, head [llength $head($chain)], lockups $chain_lockups"
}
close $report
puts "lockup latches: $lockups"

# ----------------------------------------------------------------------------
# Legalization and shift repair
# ----------------------------------------------------------------------------
detailed_placement
global_connect
read_mode shift
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.5
detailed_placement
check_placement -verbose
global_connect

save_stage stitch
write_verilog $build/stitch.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
