# ============================================================================
# eco_ports.tcl : pi_clk port registers balanced on routed parasitics
# ============================================================================
# The pixel port budgets count from the mean clock arrival at the pi_clk port registers, and every port
# register must lie within 0.517 ns of that mean. The clock stage balances them on placement estimates,
# and routing moved them apart again: in run final-09 the head latch of scan chain 14 read 0.02 ns late
# in the clock stage and 0.716 ns late at sign-off (4.736 ns against a mean of 4.061), and in run final-10
# the head latch of chain 13 was 0.655 ns late. A late register can't be brought earlier on a routed
# database without a longer clock wire, so each register earlier than the latest one less the limit and
# a margin takes delay cells at its clock pin, sized on the routed stage's extracted parasitics. The
# ECO's hold repair that follows takes back the input hold that the later capture clock costs.

# The registers that the timer finds on the pixel ports' own paths, as in flow/clock.tcl
proc eco_port_register_pins {} {
  set names {}
  foreach port [get_ports {pi_data[*] pi_valid pi_sot pi_eol}] {
    foreach end [sta::find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      if {[file tail $pin] eq "D"} { lappend names [file dirname $pin] }
    }
  }
  foreach port [get_ports {po_data[*] po_valid po_sot po_eol}] {
    foreach end [sta::find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      lappend names [file dirname [get_full_name [get_property $end startpoint]]]
    }
  }
  set iterms {}
  foreach name [lsort -unique $names] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    foreach clock_pin {CLK GATE_N} {
      set iterm [$inst findITerm $clock_pin]
      if {$iterm ne "NULL"} { lappend iterms $iterm }
    }
  }
  if {![llength $iterms]} { error "no pi_clk port register found" }
  return $iterms
}

proc eco_pin_arrival {iterm} {
  set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e3} { error "no clock arrival at [[$iterm getInst] getName]" }
  return $value
}

proc eco_port_spread {iterms} {
  set arrivals [lmap iterm $iterms {eco_pin_arrival $iterm}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $arrivals]
}

# limit: the sign-off limit on |arrival - mean|; margin: what the result keeps below it
proc eco_balance_ports {limit margin cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set iterms [eco_port_register_pins]
  lassign [eco_port_spread $iterms] mean earliest latest arrivals
  puts [format "pi_clk port registers as routed: %d, mean %.3f ns, %.3f to %.3f ns" [llength $iterms] $mean $earliest $latest]
  if {$latest - $mean <= $limit - $margin && $mean - $earliest <= $limit - $margin} {
    puts [format "pi_clk port registers within %.3f ns of their mean: none delayed" [expr {$limit - $margin}]]
    return 0
  }
  # Every register ends at or after the target, so the mean does too, and the latest stays within the
  # limit less the margin of it
  set target [expr {$latest - ($limit - $margin)}]
  set delayed 0
  foreach iterm $iterms arrival $arrivals {
    set need [expr {$target - $arrival}]
    if {$need <= 0.03} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    # Cells go in one at a time, nearest the register last, until their own delays cover what is needed.
    # Their delays are read from the timer; the new nets are short and have no extracted wire.
    set added 0.0
    set count 0
    while {$added < $need - 0.03} {
      if {$count >= 16} { error "port register [$inst getName]: 16 delay cells give only $added of $need ns" }
      set name [$inst getName]_port_delay_$count
      set stage [odb::dbInst_create $block $master $name]
      if {$stage eq "NULL"} { error "cell $name could not be made: the name is taken" }
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      if {$net eq "NULL"} { error "net ${name}_net could not be made: the name is taken" }
      $net setSigType CLOCK
      set upper [$iterm getNet]
      $iterm disconnect
      [$stage findITerm A] connect $upper
      [$stage findITerm X] connect $net
      $iterm connect $net
      set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      set added [expr {$added + $delay}]
      incr count
    }
    puts [format "port register %s: %.3f ns, %d delay cells, %.3f ns added" [$inst getName] $arrival $count $added]
    incr delayed
  }
  lassign [eco_port_spread $iterms] mean earliest latest
  puts [format "pi_clk port registers after: mean %.3f ns, %.3f to %.3f ns, %d delayed" $mean $earliest $latest $delayed]
  return $delayed
}
