# ============================================================================
# clock_report.tcl : insertion delay, skew and slack after the tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode   $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set stage  [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "clock"}]
open_stage $stage [list $corner]
set ::clock_tree_built 1
read_mode $mode

# Routed stages are extracted as sign-off extracts its corners: capacitance scaled by 1.12 at slow and
# 0.88 at fast, resistance nominal
if {$stage eq "clock"} {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
} else {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $build/${stage}_report_$corner.spef
  read_spef $build/${stage}_report_$corner.spef
  set parasitics "extracted parasitics (nominal rules, capacitance x $scale)"
}

set report $build/${stage}_report_${mode}_$corner.txt
set out [open $report w]
puts $out "mode $mode, corner $corner, stage $stage, $parasitics, propagated clocks"

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Latency is taken midway between the early and late arrival of the rising edge, so the derates cancel.
# Macro clock pins count as sinks; clock gates do not.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}

# The branch of a sink is the clock gate nearest above it, or the root; a macro is a branch of its own
proc branch_of {pin} {
  set inst [sta::sta_to_db_inst [get_cells [file dirname [get_full_name $pin]]]]
  if {[[$inst getMaster] isBlock]} { return "macro [$inst getName]" }
  set net [[$inst findITerm [file tail [get_full_name $pin]]] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return root }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *slgcp* $master]} { return "gate [$cell getName]" }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return root }
    set net [[$cell findITerm A] getNet]
  }
}

set branches [dict create]
if {$mode eq "func"} {
  puts $out [format "  %-10s %6s %9s %9s %9s %9s %9s" clock sinks min max mean skew slew]
  foreach clock {clk pi_clk spi_sclk tap_tck} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach macro $macros {
      foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin is_register_clock] || ![get_property $pin is_clock]} continue
        if {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} { lappend pins $pin }
      }
    }
    # A register behind an inverter sees a rising edge half a period after the clock's rising edge, and a
    # falling edge at the tree's own delay: the earlier of the two transitions at the pin is its insertion.
    # Taking half a period off every latency above it instead wrapped real latencies past half the slow
    # corner's 8.62 ns period to near zero.
    set latencies {}
    set slew 0.0
    foreach pin $pins {
      set rise [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      set fall [expr {([get_property $pin arrival_max_fall] + [get_property $pin arrival_min_fall]) / 2.0}]
      set latency [expr {min($rise, $fall)}]
      lappend latencies $latency
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      if {$clock eq "clk"} { dict lappend branches [branch_of $pin] $latency }
    }
    set latencies [lsort -real $latencies]
    set count [llength $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    set skew [expr {[lindex $latencies end] - [lindex $latencies 0]}]
    puts $out [format "  %-10s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $count [lindex $latencies 0] [lindex $latencies end] \
                 $mean $skew $slew]
    if {$clock eq "clk"} {
      set clk_insertion [lindex $latencies end]
      set clk_skew $skew
    }
  }
}

# Core clock targets of the Specification, section 9, judged on routed stages
set insertion_limit 3.5
set skew_limit 0.7
if {$mode eq "func" && $stage ne "clock"} {
  set verdict [expr {$clk_insertion <= $insertion_limit && $clk_skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts $out [format "  clock target clk %-5s insertion %.3f ns (at most %.1f), skew %.3f ns (at most %.1f): %s" \
               $corner $clk_insertion $insertion_limit $clk_skew $skew_limit $verdict]
}

# Insertion per branch of clk, the latest ten and the earliest five by their mean, and every macro
if {[dict size $branches]} {
  set rows {}
  dict for {branch values} $branches {
    lappend rows [list $branch [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  set rows [lsort -real -index 4 -decreasing $rows]
  set shown [concat [lrange $rows 0 9] [lrange $rows end-4 end] [lsearch -all -inline -index 0 -glob $rows {macro *}]]
  puts $out [format "  clk branches: %d, latest ten, earliest five, macros" [llength $rows]]
  foreach row [lsort -real -index 4 -decreasing [lsort -unique $shown]] {
    lassign $row branch count low high mean
    puts $out [format "    %-84s %5d %7.3f %7.3f %7.3f" $branch $count $low $high $mean]
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {side label} {max setup min hold} {
  puts $out [format "  %-5s worst %9.3f ns  total %10.3f ns  violations %6d" $label \
               [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
               [sta::endpoint_violation_count $side]]
}

# ----------------------------------------------------------------------------
# Inserted cells
# ----------------------------------------------------------------------------
# Hold repair names its buffers hold*, and a clock buffer is one whose output carries a clock
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match {hold[0-9]*} [lindex [split [$inst getName] /] end]]} { incr hold_buffers }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  if {[llength [get_property [get_pins "[$inst getName]/X"] clocks]]} { incr clock_buffers }
}
puts $out [format "  %-28s %6d" "hold buffers" $hold_buffers]
puts $out [format "  %-28s %6d" "clock tree buffers" $clock_buffers]
close $out

tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 1 -format end}
tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 1 -format end}
tee -quiet -append -file $report {report_checks -path_delay max -fields {fanout cap slew} -digits 3}
tee -quiet -append -file $report {report_checks -path_delay min -fields {fanout cap slew} -digits 3}
