# ============================================================================
# eco_skew.tcl : last functional repair on the routed and extracted shift ECO
# ============================================================================
# The clock stage sets the clock gates' delay chains from placement; routing and the ECO passes move the
# paths, and the last setup misses of the routed design are registers below a gate whose other paths have
# time to spare. In a scratch session on run final-14's second ECO pass (extracted), one buffer in front of
# each of three lane output gates took the worst setup from -0.312 to -0.237 ns; run final-15's routed
# report had lane 15's changed_reg as its worst endpoint (-0.100 ns), below such a gate, with 4.5 ns of
# launch slack and 0.19 ns of hold slack at those registers. This stage moves such gates by one buffer and
# routes only the nets that it changed, as the shift ECO does.
#
# It is also the last stage that sees every net extracted, and run final-15's sign-off found three misses
# that the passes before it had seen only on estimates: setup -0.188 ns on the BIST compare bit's fanout
# (sized on the second pass's estimate), the pi_clk port skew 5 ps over its limit (balanced in the first
# pass with the clock nets as estimated), and one shift-mode driver 6 fF over its capacitance limit (the
# scan enable's repair, whose nets the functional mode holds constant). The stage balances the port
# registers again, repairs clock-pin slew, sizes (no new buffer on a long net), repairs slew as
# extracted, then hold, and capacitance with the test inputs free.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] eco_rules.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]
# The first ECO pass has already named delay cells after the gates and registers that it delayed, so the
# cells made here take a suffix of their own
rename eco_delay_pin eco_delay_pin_first
proc eco_delay_pin {iterm need cell prefix} { return [eco_delay_pin_first $iterm $need $cell ${prefix}_late] }

# Registers clocked from a clock gate: the sequential cells below its output, through the clock buffers
proc eco_gate_registers {gate_inst} {
  set found {}
  set nets [list [[$gate_inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# A failing setup endpoint whose register sits below a clock gate: the gate takes a buffer in front of its
# clock input when every register below it keeps its launch slack (delay plus margin, slow) and its hold
# slack (hold_delay plus margin, at D and at the gate's enable) to spare. Slacks are the timer's, in ns.
proc eco_gate_skew {cell delay hold_delay margin prefix} {
  set block [ord::get_db_block]
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} continue
    dict set candidates [get_full_name [$pin instance]] 1
  }
  set gates [dict create]
  foreach reg [dict keys $candidates] {
    set inst [sta::sta_to_db_inst [sta::find_instance $reg]]
    # Endpoints at macros, latches and ports have no CLK pin and no gate of their own here
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set dinst [$driver getInst]
      set master [[$dinst getMaster] getName]
      if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
        dict set gates [$dinst getName] $dinst
        break
      }
      if {![string match sg13g2_buf_* $master]} break
      set net [[$dinst findITerm A] getNet]
    }
  }
  set moved 0
  dict for {name gate} $gates {
    set regs [eco_gate_registers $gate]
    # Slacks in ns as the timer reports them; the database escapes bus brackets in its names
    set launch 1e3
    set hold 1e3
    foreach reg $regs {
      set regname [get_full_name [get_cells [$reg getName]]]
      foreach out {Q Q_N} {
        set q [sta::find_pin $regname/$out]
        if {$q ne "NULL"} { set launch [expr {min($launch, [get_property $q slack_max])}] }
      }
      foreach in {D} {
        set d [sta::find_pin $regname/$in]
        if {$d ne "NULL"} { set hold [expr {min($hold, [get_property $d slack_min])}] }
      }
    }
    set gate_name [get_full_name [get_cells $name]]
    set gate_enable [sta::find_pin $gate_name/GATE]
    if {$gate_enable ne "NULL"} { set hold [expr {min($hold, [get_property $gate_enable slack_min])}] }
    set verdict [expr {$launch >= $delay + $margin && $hold >= $hold_delay + $margin ? "delayed" : "kept"}]
    puts [format "gate %s: %d registers, launch slack %.3f ns, hold slack %.3f ns, %s" \
      $gate_name [llength $regs] $launch $hold $verdict]
    if {$verdict eq "kept"} continue
    lassign [$gate getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins [sta::find_pin $gate_name/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_skew -net_name ${prefix}_skew_net
    incr moved
  }
  puts "clock gates delayed: $moved of [dict size $gates]"
  return $moved
}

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

# The timer's incremental worst slack goes wrong after a run of buffer insertions: the first start of this
# stage read -19.41 ns (total -692 ns) after the gate skew while the worst path it could find was -0.296
# ns, as a scratch session on final-11's routed database had shown after the ECO's measured repairs. Each
# checkpoint here first invalidates every arrival, so that the timer computes them afresh, and still
# stops the stage if the two figures disagree.
proc eco_fresh_checkpoint {label} {
  sta::arrivals_invalid
  eco_checkpoint $label
}

open_stage eco_shift {slow fast}
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
flatten_tool_names
# The extraction alone: repair inside the incremental window stops on the placement estimate (GRT-0703,
# flow/eco_window.tcl); the few nets made here are short
foreach corner {slow fast} { read_spef -corner $corner $build/eco_shift_$corner.spef }
eco_checkpoint "shift ECO as extracted"
report_worst_slack -min

destroy_rule_wires
set before  [net_signatures]
set masters [cell_masters]
set_reroute_layers
global_route -start_incremental

# pi_clk port registers against the mean of every pi_clk sink, on the extraction (flow/eco_ports.tcl), by
# the edge that each register acts on
eco_balance_ports 0.517 0.15 sg13g2_buf_4

# One sg13g2_buf_4 (about 0.13 ns at slow, 0.06 ns at fast) in front of a gate; 0.15 and 0.10 ns are
# allowed for it, with 0.05 ns of margin beyond
eco_gate_skew sg13g2_buf_4 0.15 0.10 0.05 eco_skew
eco_fresh_checkpoint "after the gate skew"

# Clock pins over 0.22 ns at slow, about 140 ps at typical, where sign-off allows 150 ps
eco_clock_pin_slew 0.22 sg13g2_buf_8 eco_skew
eco_fresh_checkpoint "after the clock pin slew"

# Sizing and pin swaps alone, on the extracted nets
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning -skip_buffering -max_passes 20
eco_fresh_checkpoint "after sizing"

# Slew as extracted, 10 % below each pin's limit
eco_slew_repair 0.9 400 sg13g2_buf_4 eco_skew
eco_fresh_checkpoint "after the slew repair"

# Hold for what the port balancing and the gate skew took, judged as in flow/eco.tcl
set_false_path -hold -to [get_ports {po_data[*] po_valid po_sot po_eol}]
repair_timing -hold -hold_margin 0.08 -skip_gate_cloning
report_worst_slack -min

# Capacitance with the test inputs free, so that nets which the functional mode holds constant are
# judged too (as flow/route_global.tcl does for its design-rule repair)
unset_case_analysis [get_ports {test_mode scan_en}]
eco_capacitance_repair 0.9 400 sg13g2_buf_4 eco_skew_load
set_case_analysis 0 [get_ports {test_mode scan_en}]
eco_fresh_checkpoint "after the capacitance repair"
puts "eco_skew: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"

place_changed $masters
global_connect
check_inputs

destroy_changed_wires $before
global_route -end_incremental -allow_congestion
route_changes eco_skew
repair_routed_antennas eco_skew

save_stage eco_skew
