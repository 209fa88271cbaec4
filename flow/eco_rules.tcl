# ============================================================================
# eco_rules.tcl : design-rule and path repairs that the resizer's estimate does not see
# ============================================================================
# The ECO stages read the routed stage's SPEF, but the resizer plans each repair on its own estimate of
# the net from placement. Three kinds of miss survived both ECO passes of run final-12 for that reason:
#
# - SRAM inputs over the slew limit: the write-data, BIST address and enable drivers stand where placement
#   put them, some on the far side of their macro. The pin (on the macro's bottom edge) is reached by a
#   wire round the macro, 407 fF for A_DIN[29] of buffer 2, macro 1 (1.085 ns against 0.5952 at slow).
#   The resizer's estimate is the straight span, and it left those nets alone.
# - Driver pins over the capacitance limit as routed: the SRAM read data (0.064 pF limit in the SRAM's
#   view), placement buffers in the buffer switch and the write-back registers' outputs.
# - Setup paths through strings of buffers that stand within a few microns of each other: three buffers in
#   series on the clamp prefix's worst path of final-12 added 0.34 ns at slow and carried no wire.
#
# Each proc measures on the loaded parasitics (extracted for nets that routing made) and changes only the
# cells it names in its log. The changed nets are then routed again by the ECO's incremental window.

# Location of a repeater beside a macro pin: just outside the macro edge nearest the pin, at the pin's
# position along that edge; legalization moves it out of the macro's halo.
proc eco_pin_side_location {iterm} {
  set box  [[$iterm getInst] getBBox]
  set pbox [$iterm getBBox]
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
  set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
  set gap [expr {3 * $dbu}]
  set distances [list \
    [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]] \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap}] $py] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py]]
  set nearest [lindex [lsort -real -index 0 $distances] 0]
  return [list [expr {double([lindex $nearest 1]) / $dbu}] [expr {double([lindex $nearest 2]) / $dbu}]]
}

# Each macro signal input whose slew exceeds the threshold (ns, worst corner loaded) gets a buffer of its
# own beside the pin. The long wire then ends at a standard-cell input, whose limit is 2.5 ns.
proc eco_macro_input_buffers {threshold cell prefix} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      if {[string match *CLK [[$iterm getMTerm] getName]]} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      set slew [get_property $pin slew_max]
      if {$slew <= $threshold} continue
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [eco_pin_side_location $iterm] -buffer_name ${prefix}_in -net_name ${prefix}_in_net]
      puts [format "macro input buffer: %s slew %.3f ns, %s" $name $slew [get_full_name $buffer]]
      incr count
    }
  }
  puts "macro input buffers: $count"
  return $count
}

# Each macro output whose net exceeds the capacitance threshold (pF, slow corner; the SRAM's read data has a
# limit of 0.064 pF) drives a buffer beside the pin, which drives the net's loads.
proc eco_macro_output_buffers {threshold cell prefix} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [get_nets -of_objects [get_pins $name]]
      set cap [$net capacitance $scene max]
      if {$cap <= $threshold * 1e-12} continue
      set buffer [insert_buffer -buffer_cell $cell -net $net \
        -location [eco_pin_side_location $iterm] -buffer_name ${prefix}_out -net_name ${prefix}_out_net]
      puts [format "macro output buffer: %s %.1f fF, %s" $name [expr {$cap * 1e15}] [get_full_name $buffer]]
      incr count
    }
  }
  puts "macro output buffers: $count"
  return $count
}

# Standard-cell driver pins whose load exceeds a fraction of their capacitance limit, read from the
# capacitance check of the loaded parasitics (the first count pins by slack, in pF to two decimals). A
# buffer takes the next size of its family, any other driver gets a buffer after it, beside it. Macro
# outputs are the proc above's; pads are left out, since their limits are judged against the board.
proc eco_capacitance_repair {fraction count cell prefix} {
  sta::redirect_string_begin
  sta::report_capacitance_checks NULL $count 0 0 [sta::scenes] max
  set report [sta::redirect_string_end]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set done {}
  set parsed 0
  set repaired 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit load slack]} continue
    incr parsed
    if {$load <= $fraction * $limit || $name in $done} continue
    lappend done $name
    # Names in the report are the timer's; the database escapes bus brackets in some of them
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "eco_capacitance_repair: pin $name of the report not found" }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isPad] || [$master isBlock]} continue
    set net [$pin net]
    set index [lsearch $sizes [$master getName]]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      set bigger [lindex $sizes [expr {$index + 1}]]
      replace_cell [$pin instance] $bigger
      puts "capacitance: $name $load pF against $limit, [$master getName] resized to $bigger"
    } else {
      lassign [$inst getLocation] x y
      set buffer [insert_buffer -buffer_cell $cell -net $net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_cap -net_name ${prefix}_cap_net]
      puts "capacitance: $name $load pF against $limit, [$master getName] given [get_full_name $buffer]"
    }
    incr repaired
  }
  # A report that yields no line is a parse failure, not a clean design
  if {!$parsed} { error "eco_capacitance_repair: no pin read from the capacitance report" }
  puts "capacitance repairs: $repaired of $parsed pins read"
  return $repaired
}

# Pins whose slew exceeds a fraction of their limit on the loaded parasitics, read from the slew check
# (the first count pins by slack, in ns to two decimals). The passes before the last ECO repair design
# rules on estimates, and in run final-24 eleven inputs in the buffer switch reached 2.69 ns at slow
# (limit 2.507) behind sg13g2_a21oi_2 drivers on about 0.4 pF of routed wire. Each driver is repaired
# once, as for capacitance: a buffer takes the next size, any other driver a buffer beside it.
proc eco_slew_repair {fraction count cell prefix} {
  sta::redirect_string_begin
  sta::report_slew_checks NULL $count 0 0 [sta::scenes] max
  set report [sta::redirect_string_end]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set done {}
  set parsed 0
  set repaired 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit slew slack]} continue
    incr parsed
    if {$slew <= $fraction * $limit} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "eco_slew_repair: pin $name of the report not found" }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} continue
    # The report is read once, so a driver repaired for one of its loads is passed over for the others
    set inst [$driver getInst]
    if {[$inst getName] in $done} continue
    lappend done [$inst getName]
    set master [$inst getMaster]
    if {[$master isPad] || [$master isBlock]} continue
    set driver_inst [sta::find_instance [$inst getName]]
    if {$driver_inst eq "NULL"} { error "eco_slew_repair: driver [$inst getName] not found by the timer" }
    set driver_name [get_full_name $driver_inst]
    set index [lsearch $sizes [$master getName]]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      set bigger [lindex $sizes [expr {$index + 1}]]
      replace_cell $driver_inst $bigger
      puts "slew: $name $slew ns against $limit, [$master getName] resized to $bigger"
    } else {
      lassign [$inst getLocation] x y
      set buffer [insert_buffer -buffer_cell $cell -net $net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_slew -net_name ${prefix}_slew_net]
      puts "slew: $name $slew ns against $limit, [$master getName] $driver_name given [get_full_name $buffer]"
    }
    incr repaired
  }
  # A report that yields no line is a parse failure, not a clean design
  if {!$parsed} { error "eco_slew_repair: no pin read from the slew report" }
  puts "slew repairs: $repaired of $parsed pins read"
  return $repaired
}

# Register clock pins whose slew exceeds a threshold (ns, worst corner loaded). Sign-off holds clock pins
# to 150 ps at typical, and in run final-24 a register at the far end of a leaf net read 190.87 ps there
# (0.41 ns at slow in the flow's extraction). The leaf's driver takes the next buffer size, or, at the
# largest, the pins over the threshold move to a buffer of their own beside them.
proc eco_clock_pin_slew {threshold cell prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set over [dict create]
  set read 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
    foreach pin_name {CLK GATE_N} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set slew [get_property [get_pins "[$inst getName]/$pin_name"] slew_max]
      if {![string is double -strict $slew]} { error "eco_clock_pin_slew: no slew at [$inst getName]/$pin_name" }
      incr read
      if {$slew > $threshold} { dict lappend over [[$iterm getNet] getName] [list $iterm $slew] }
    }
  }
  if {!$read} { error "eco_clock_pin_slew: no clock pin read" }
  set repaired 0
  dict for {net_name entries} $over {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco_clock_pin_slew: net $net_name has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set index [lsearch $sizes $master]
    foreach entry $entries { puts [format "clock pin slew: %s %.3f ns" [[[lindex $entry 0] getInst] getName] [lindex $entry 1]] }
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      set bigger [lindex $sizes [expr {$index + 1}]]
      set driver_inst [sta::find_instance [$inst getName]]
      if {$driver_inst eq "NULL"} { error "eco_clock_pin_slew: driver [$inst getName] not found by the timer" }
      replace_cell $driver_inst $bigger
      puts "clock pin slew: $net_name driver $master resized to $bigger"
    } else {
      set pins {}
      set xs {}
      set ys {}
      foreach entry $entries {
        set iterm [lindex $entry 0]
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
                         [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name ${prefix}_clock_slew -net_name ${prefix}_clock_slew_net]
      puts "clock pin slew: $net_name driver $master, [llength $pins] pins given [get_full_name $buffer]"
    }
    incr repaired
  }
  puts "clock pin slew repairs: $repaired nets, $read pins read"
  return $repaired
}

# Buffers on failing setup paths that carry no wire: fanout one, and their input's driver within span
# (um, Manhattan) of their load. Hold buffers are kept, and so is any buffer on a path whose hold slack
# is below hold_floor (ns).
proc eco_series_buffers {slack_limit paths span hold_floor} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # Instance names are taken from the paths first: a later timing query frees the path objects
  set on_paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
      -slack_max $slack_limit] {
    foreach pin [[$path_end path] pins] {
      if {[string match */CLK [get_full_name $pin]]} break
      if {[$pin is_top_level_port]} continue
      set inst_name [get_full_name [$pin instance]]
      if {$inst_name ni $on_paths} { lappend on_paths $inst_name }
    }
  }
  set candidates [dict create]
  foreach inst_name $on_paths {
    set inst [sta::sta_to_db_inst [sta::find_instance $inst_name]]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match hold* [$inst getName]] || [$inst isDoNotTouch]} continue
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    if {$in eq "NULL" || $out eq "NULL"} continue
    set loads {}
    foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength $loads] != 1 || [llength [$out getBTerms]]} continue
    set driver [$in getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    lassign [[[lindex $loads 0] getInst] getLocation] lx ly
    set distance [expr {double(abs($dx - $lx) + abs($dy - $ly)) / $dbu}]
    if {$distance > $span} continue
    if {[get_property [sta::find_pin $inst_name/X] slack_min] < $hold_floor} continue
    dict set candidates $inst_name $distance
  }
  set names [dict keys $candidates]
  foreach name $names { puts [format "series buffer removed: %s (%.1f um)" $name [dict get $candidates $name]] }
  puts "series buffers removed: [llength $names]"
  # The instances go by object: a name with a bus index would be read as a pattern, and an empty or
  # unmatched argument makes remove_buffers take every buffer of the design
  set instances [lmap name $names {sta::find_instance $name}]
  if {[llength $instances] != [llength $names] || "NULL" in $instances} {
    error "eco_series_buffers: an instance of the list was not found"
  }
  if {[llength $instances]} { remove_buffers {*}$instances }
  return [llength $names]
}

# Worst slack and total negative slack after a step, with the worst path found again by search. In a
# scratch session on final-11's routed database the timer reported a worst slack of -19.42 ns and a total
# of -1,879 ns after this file's edits, while the worst path it could find was -0.72 ns; querying the
# slack between the steps gave the true figures. Each step is followed by this checkpoint, and a
# disagreement stops the stage rather than let the repair below chase a slack that no path has.
proc eco_checkpoint {label} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "eco_checkpoint $label: no timing path found" }
  puts [format "%s: worst slack %.3f ns, worst path %.3f ns, total negative slack %.2f ns" \
    $label [expr {$wns * 1e9}] [expr {$worst * 1e9}] [expr {$tns * 1e9}]]
  if {abs($wns - $worst) > 0.02e-9} {
    error "eco_checkpoint $label: worst slack [expr {$wns * 1e9}] ns has no path (worst path [expr {$worst * 1e9}] ns)"
  }
}
