# ============================================================================
# eco_ports.tcl : pi_clk port registers balanced on routed parasitics
# ============================================================================
# Every pi_clk port register must arrive within 0.517 ns of the mean arrival over every sink of pi_clk,
# the gated FIFO registers included: that is the clocks check of sign-off, which read 4.083 ns for that
# mean in run final-11 (410 sinks) while the 40 port registers' own mean stood 0.42 ns later. The clock
# stage and this ECO's first form balanced the port registers to their own mean, and the head latch of
# scan chain 14 stayed 0.667 ns late. A late register can't be brought earlier on a routed database
# without a longer clock wire, so the early sinks are taken later instead: the pi_clk clock gates whose
# sinks arrive before the mean take delay cells at their clock pin, which raises the mean, and then each
# port register still earlier than the mean less the limit and a margin takes delay cells of its own.
# Cells are sized from the timer on the routed stage's extracted parasitics, and the ECO's hold repair
# that follows takes back the hold that later capture clocks cost.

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

# Late arrival of the edge that a sink acts on. A scan lockup latch opens on the falling edge, which passed
# the pi_clk mux 0.52 ns after the rising one in run final-20, and is taken at its arrival less the edge's
# own time (pi_clk has the default waveform, so half a period). The budgets count the active edge midway
# between early and late; the late one alone reads each distance from the mean about 5 % long, the
# derate, which errs on the safe side.
proc eco_pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[[$iterm getMTerm] getName] eq "GATE_N"} {
    set edge [expr {[get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
    set value [expr {[get_property $pin arrival_max_fall] - $edge}]
  } else {
    set value [get_property $pin arrival_max_rise]
  }
  if {![string is double -strict $value] || abs($value) > 1e3} { error "no clock arrival at [[$iterm getInst] getName]" }
  return $value
}

# Clock pins of every register and latch that a clock reaches (clock gates left out)
proc eco_clock_sinks {clock_name} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
    foreach pin_name {CLK GATE_N} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} continue
      set clocks [lmap clock [get_property [get_pins "[$inst getName]/$pin_name"] clocks] {get_full_name $clock}]
      if {$clock_name in $clocks} { lappend sinks $iterm }
    }
  }
  if {![llength $sinks]} { error "no sink of $clock_name found" }
  return $sinks
}

# Register clock pins below a net, through clock buffers
proc eco_sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[eco_sinks_below [[$inst findITerm X] getNet]]
    } elseif {$pin_name in {CLK GATE_N} && [$inst findITerm GCLK] eq "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc eco_mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# Delay cells between a pin and its net, one at a time, the newest nearest the pin, until their own
# delays reach the amount needed. Returns the delay added. The second functional pass runs this file
# again, so a name that the first pass took is skipped.
proc eco_delay_pin {iterm need cell prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [[$iterm getInst] getLocation] x y
  set added 0.0
  set count 0
  set index 0
  while {$added < $need - 0.03} {
    if {$count >= 16} { error "$prefix: 16 delay cells give only $added of $need ns" }
    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    set name ${prefix}_$index
    incr index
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
    set added [expr {$added + [get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    incr count
  }
  return $added
}

# limit: the sign-off limit on |arrival - mean of every sink|; margin: what the result keeps below it
proc eco_balance_ports {limit margin cell} {
  set block [ord::get_db_block]
  set ports [eco_port_register_pins]
  set sinks [eco_clock_sinks pi_clk]
  set port_arrivals [lmap iterm $ports {eco_pin_arrival $iterm}]
  set mean [eco_mean [lmap iterm $sinks {eco_pin_arrival $iterm}]]
  set latest [tcl::mathfunc::max {*}$port_arrivals]
  set bound [expr {$limit - $margin}]
  puts [format "pi_clk as routed: %d sinks, mean %.3f ns; %d port registers, %.3f to %.3f ns" [llength $sinks] $mean \
          [llength $ports] [tcl::mathfunc::min {*}$port_arrivals] $latest]

  # The mean is raised by the early gated sinks, each gate by the same delay, none beyond the latest
  # port register and none by more than 0.45 ns. In shift mode clk reaches these gates through the pi_clk
  # mux, and in run final-22 gates delayed by 0.65 ns put their FIFO registers 1.519 ns after the clk mean
  # (limit 1.5).
  set raise [expr {$latest - $bound - $mean}]
  if {$raise > 0} {
    set candidates {}
    set gated 0
    foreach gate [$block getInsts] {
      if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} continue
      set below [eco_sinks_below [[$gate findITerm GCLK] getNet]]
      if {![llength $below] || [lsearch -exact $sinks [lindex $below 0]] < 0} continue
      set arrivals [lmap iterm $below {eco_pin_arrival $iterm}]
      if {[eco_mean $arrivals] >= $mean} continue
      lappend candidates [list $gate [llength $below] [tcl::mathfunc::max {*}$arrivals]]
      incr gated [llength $below]
    }
    if {!$gated} { error "pi_clk: no early clock gate to delay, and the mean must rise by $raise ns" }
    set delay [expr {$raise * [llength $sinks] / $gated + 0.05}]
    foreach entry $candidates {
      lassign $entry gate count latest_below
      set need [expr {min($delay, $latest - $latest_below - 0.05, 0.45)}]
      if {$need <= 0.05} continue
      set added [eco_delay_pin [$gate findITerm CLK] $need $cell [$gate getName]_mean_delay]
      puts [format "pi_clk gate %s: %d sinks, %.3f ns added" [$gate getName] $count $added]
    }
    set mean [eco_mean [lmap iterm $sinks {eco_pin_arrival $iterm}]]
    puts [format "pi_clk mean after the gates: %.3f ns" $mean]
  }

  # Port registers still early take their own delay cells
  set delayed 0
  foreach iterm $ports arrival [lmap iterm $ports {eco_pin_arrival $iterm}] {
    set need [expr {$mean - $bound + 0.1 - $arrival}]
    if {$need <= 0.1} continue
    set added [eco_delay_pin $iterm $need $cell [[$iterm getInst] getName]_port_delay]
    puts [format "port register %s: %.3f ns, %.3f ns added" [[$iterm getInst] getName] $arrival $added]
    incr delayed
  }
  set port_arrivals [lmap iterm $ports {eco_pin_arrival $iterm}]
  set mean [eco_mean [lmap iterm $sinks {eco_pin_arrival $iterm}]]
  puts [format "pi_clk after: mean %.3f ns; port registers %.3f to %.3f ns, %d delayed" $mean \
          [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $delayed]
}
