# ============================================================================
# eco_last.tcl : scan links and last setup misses on the routed result
# ============================================================================
# The stitch keeps a synchronizer's first stage off a chain's scan output but not off its lockup latch,
# where crossings fails it (stage 1 must feed one flop of its own clock and nothing else). And the ECO
# stages before this one time the nets that they change on estimates, so their last setup misses show
# only once the result is routed and extracted. This stage moves the nearest earlier flop of the chain
# between such a first stage and its latch; sizes for setup on the routed stage's extraction, with size
# changes alone, and reads that extraction again; gives a register still short of setup a later capture
# where its own paths allow it; gives the hold delay cells on paths that still miss a smaller size where
# hold allows; repairs hold; and routes only what changed.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] names.tcl]

# Nets with a non-default rule are routed afresh whenever a routed database is routed again, as in
# flow/eco_shift.tcl, where the reason is recorded (DRT-0206 on the forwarded clock's trunk)
proc destroy_rule_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "wires destroyed on nets with a non-default rule: $destroyed"
}

# ----------------------------------------------------------------------------
# Scan chain queries
# ----------------------------------------------------------------------------
# A synchronizer's first stage, as flow/stitch.tcl names it
proc first_stage {inst} { return [string match */stage_reg [$inst getName]] }

# The sequential cell that drives a scan input, through the hold buffers on the link, or NULL at a
# chain's head, which a port drives
proc chain_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return NULL
}

# The scan input that a flop's scan output reaches, through hold buffers: the next flop's SCD or a
# lockup latch's D
proc chain_sink {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$load getName]])} { return $iterm }
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  error "flop [$inst getName] drives no scan input"
}

# A hold delay cell on a path that still misses setup takes the next smaller delay cell, one step at a
# time, while the endpoint keeps the hold floor (ns, worst loaded corner) and gains setup. In run
# final-25 the write-back data register wr_data_odd[80] missed setup by 0.092 ns at slow behind an
# sg13g2_dlygate4sd3_1 of 0.67 ns, with 0.359 ns of hold slack at fast.
proc eco_shorter_hold_cells {setup_margin hold_floor} {
  set smaller [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 \
                           sg13g2_dlygate4sd1_1 sg13g2_buf_2]
  # Names are taken from the paths first: a later timing query frees the path objects
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    set end_pin [$path_end pin]
    if {[$end_pin is_top_level_port]} continue
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      if {[string match hold* [file tail [get_full_name $inst]]] && [string match sg13g2_dlygate* [get_property $inst ref_name]]} {
        lappend cells [get_full_name $inst]
      }
    }
    if {[llength $cells]} { lappend ends [list [get_full_name $end_pin] [lsort -unique $cells]] }
  }
  set swaps 0
  foreach entry $ends {
    lassign $entry end_name cells
    foreach cell_name $cells {
      set inst [sta::find_instance $cell_name]
      while {[dict exists $smaller [get_property $inst ref_name]]} {
        set from [get_property $inst ref_name]
        set setup_before [get_property [get_pins $end_name] slack_max]
        replace_cell $inst [dict get $smaller $from]
        set setup_after [get_property [get_pins $end_name] slack_max]
        set hold_after  [get_property [get_pins $end_name] slack_min]
        if {$hold_after < $hold_floor || $setup_after <= $setup_before} {
          replace_cell $inst $from
          break
        }
        puts [format "hold cell %s: %s to %s, %s setup %.3f -> %.3f ns, hold %.3f ns" $cell_name $from \
          [dict get $smaller $from] $end_name $setup_before $setup_after $hold_after]
        incr swaps
        if {$setup_after >= $setup_margin} break
      }
    }
  }
  puts "hold cells made smaller: $swaps"
  return $swaps
}

# A register whose setup slack at slow stays below the threshold after sizing takes a clock buffer in front of
# its own clock pin, so that it captures later, where its launch paths keep the buffer's delay plus the
# margin, its D keeps the hold margin at every loaded corner, and its clock pin stays no later than the
# latest sink of its clock. The buffer is taken out again when the register does not gain setup or loses
# its hold margin. Slacks and arrivals are the timer's, in ns.
proc eco_capture_skew {threshold cell margin hold_margin prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set latest [dict create]
  set registers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $threshold] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} continue
    lappend registers [get_full_name [$pin instance]]
  }
  set delayed 0
  set index 0
  foreach name [lsort -unique $registers] {
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    set clock_iterm [$inst findITerm CLK]
    set d_pin [sta::find_pin $name/D]
    if {$clock_iterm eq "NULL" || $d_pin eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clock_pin [sta::find_pin $name/CLK]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_full_name [lindex $clocks 0]]
    if {![dict exists $latest $clock]} {
      set arrival 0.0
      foreach sink [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [expr {max($arrival, [get_property $sink arrival_max_rise])}]
      }
      dict set latest $clock $arrival
    }
    set launch 1e3
    foreach out {Q Q_N} {
      set q [sta::find_pin $name/$out]
      if {$q ne "NULL"} { set launch [expr {min($launch, [get_property $q slack_max])}] }
    }
    set setup_before [get_property $d_pin slack_max]
    set hold_before  [get_property $d_pin slack_min]
    set arrival_before [get_property $clock_pin arrival_max_rise]

    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    set buffer_name ${prefix}_$index
    incr index
    set old_net [get_nets -of_objects $clock_pin]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    # insert_buffer may add a number to the names given; the new buffer is the clock pin's driver
    set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
    [$clock_iterm getNet] setSigType CLOCK

    set added [expr {[get_property $clock_pin arrival_max_rise] - $arrival_before}]
    set setup_after [get_property $d_pin slack_max]
    set hold_after  [get_property $d_pin slack_min]
    set launch_after 1e3
    foreach out {Q Q_N} {
      set q [sta::find_pin $name/$out]
      if {$q ne "NULL"} { set launch_after [expr {min($launch_after, [get_property $q slack_max])}] }
    }
    set keep [expr {$setup_after > $setup_before && $hold_after >= $hold_margin && $launch_after >= $margin \
      && $arrival_before + $added <= [dict get $latest $clock]}]
    puts [format "capture skew %s (%s): +%.3f ns at the clock pin, setup %.3f -> %.3f ns, hold %.3f -> %.3f ns, launch %.3f -> %.3f ns, %s" \
      $name [$buffer getName] $added $setup_before $setup_after $hold_before $hold_after $launch $launch_after \
      [expr {$keep ? "kept" : "taken out"}]]
    if {$keep} {
      incr delayed
      continue
    }
    # Taken out through the timer's own edits, so that the clock pin is timed on its old net again
    set new_net [get_nets -of_objects $clock_pin]
    set buffer_cell [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
    disconnect_pin $new_net $clock_pin
    delete_instance $buffer_cell
    delete_net $new_net
    connect_pin $old_net $clock_pin
    set setup_now [get_property $d_pin slack_max]
    if {abs($setup_now - $setup_before) > 0.005} {
      error "capture skew $name: setup $setup_now ns after the buffer was taken out, $setup_before ns before"
    }
  }
  puts "registers given a later capture: $delayed of [llength [lsort -unique $registers]]"
  return $delayed
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
open_stage eco_hold {slow fast}
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
flatten_tool_names
foreach corner {slow fast} { read_spef -corner $corner $build/eco_hold_$corner.spef }
report_worst_slack -max
report_worst_slack -min

destroy_rule_wires
set before  [net_signatures]
set masters [cell_masters]
set_reroute_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------
# Chain order as stitched, with each moved flop taken out and put back just before its latch. The
# lines are split on spaces, not read as Tcl lists, so that the names keep their escaped brackets.
set chains [dict create]
set lines {}
set file [open $build/scan_chains.txt]
while {[gets $file line] >= 0} {
  lappend lines $line
  set fields [split $line " "]
  if {[lindex $fields 0] eq "element"} { dict lappend chains [lindex $fields 1] [lindex $fields 3] }
}
close $file

set moved 0
foreach latch [$block getInsts] {
  # The latches' reset ties share their name
  set latch_input [$latch findITerm D]
  if {![string match scan_lockup_* [$latch getName]] || $latch_input eq "NULL"} continue
  set stage [chain_source $latch_input]
  if {$stage eq "NULL" || ![first_stage $stage]} continue

  # The nearest earlier flop that is no first stage, and its neighbours in the chain
  set candidate $stage
  set next_flop $stage
  while {[first_stage $candidate]} {
    set next_flop $candidate
    set candidate [chain_source [$candidate findITerm SCD]]
    if {$candidate eq "NULL" || [string match scan_lockup_* [$candidate getName]]} {
      error "chain at [$latch getName]: no flop to move before it"
    }
  }
  set candidate_input [$candidate findITerm SCD]
  set next_input [chain_sink $candidate]
  if {[$next_input getInst] ne $next_flop} { error "chain at [$latch getName]: [$candidate getName] is not followed by [$next_flop getName]" }

  # The links keep their hold buffers: the candidate's own link goes to its successor, the link out of
  # the first stage to the candidate, and the candidate's old link out to the latch
  set net_in    [$candidate_input getNet]
  set net_out   [$next_input getNet]
  set net_latch [$latch_input getNet]
  $next_input disconnect
  $next_input connect $net_in
  $candidate_input disconnect
  $candidate_input connect $net_latch
  $latch_input disconnect
  $latch_input connect $net_out
  puts "scan link: [$candidate getName] moved from before [$next_flop getName] to before [$latch getName], after [$stage getName]"

  # The same move in the chain list
  dict for {chain elements} $chains {
    set from [lsearch -exact $elements [$candidate getName]]
    if {$from < 0} continue
    set elements [lreplace $elements $from $from]
    set to [lsearch -exact $elements [$latch getName]]
    if {$to < 0} { error "chain $chain: [$latch getName] not listed after [$candidate getName]" }
    dict set chains $chain [linsert $elements $to [$candidate getName]]
  }
  incr moved
}
puts "scan links moved: $moved"

# The chain list for the scan flush, in the stitch's format
set file [open $build/scan_chains_final.txt w]
set written {}
foreach line $lines {
  set fields [split $line " "]
  if {[lindex $fields 0] ne "element"} {
    puts $file $line
    continue
  }
  set chain [lindex $fields 1]
  if {$chain in $written} continue
  lappend written $chain
  set position 0
  foreach name [dict get $chains $chain] {
    set kind [expr {[string match scan_lockup_* $name] ? "lockup" : "flop"}]
    puts $file "element $chain $position $name $kind"
    incr position
  }
}
close $file

# ----------------------------------------------------------------------------
# Setup and hold as extracted
# ----------------------------------------------------------------------------
# Sizing and pin swaps alone, with 0.2 ns of margin for the difference between this extraction and
# sign-off's on the miss above. The lockup latches' D endpoints borrow and read a slack of 0.000 ns, so a
# repair with a margin counts them as failing and sizes down the hold cells on their scan-in paths, which
# cost 1.25 ns of shift hold at scan_lockup_head_14 in run final-25 (flow/eco_hold.tcl records the same
# at final-16); they are left out of this repair.
#
# Buffer removal and pin swaps are left out as well: a removed buffer leaves its driver's net, and a swap
# leaves both nets, with loads that the extraction read here does not reach, so that such a net is timed
# as if it had no wire and the repair counts gains that routing takes back. A size change keeps the pin
# names, so reading the extraction again after the repair annotates every net that the routed stage had,
# and the steps below work from that reading.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
set_false_path -setup -to [get_pins scan_lockup_*/D]
report_parasitic_annotation
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_pin_swap -max_passes 20
report_worst_slack -max
foreach corner {slow fast} { read_spef -corner $corner $build/eco_hold_$corner.spef }
report_parasitic_annotation
report_worst_slack -max
eco_capture_skew 0.15 sg13g2_buf_2 0.3 0.10 eco_last_capture
report_worst_slack -max
eco_shorter_hold_cells 0.2 0.15
report_worst_slack -max

# The pixel outputs' hold comes from their delay chains and is judged one corner at a time
set_false_path -hold -to [get_ports {po_data[*] po_valid po_sot po_eol}]
repair_timing -hold -hold_margin 0.08 -skip_gate_cloning
report_worst_slack -min
puts "eco_last: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"

place_changed $masters
global_connect
check_inputs

destroy_changed_wires $before
global_route -end_incremental -allow_congestion
route_changes eco_last
repair_routed_antennas eco_last

save_stage eco_last
