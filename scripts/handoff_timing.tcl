# ============================================================================
# handoff_timing.tcl : slack and clock latency of one mode and corner
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/setup.tcl

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
open_stage final [list $corner]
set ::clock_tree_built 1

# The corner's extraction from the views, or placement estimates on a database that is not routed
set spef $build/final_$corner.spef
if {[file readable $spef]} {
  read_spef -corner $corner $spef
  set parasitics [file tail $spef]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_mode $mode

set report $build/handoff_timing_${mode}_$corner.txt
set out [open $report w]
puts $out "source $mode $corner [file normalize $build/final.odb] $parasitics"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {side label} {max setup min hold} {
  puts $out [format "slack %-5s %-5s %-5s %10.3f %12.3f %7d" $mode $corner $label \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------
# Measured as in flow/clock_report.tcl: the midpoint of early and late arrival, the earlier of the rising
# and falling transition at the pin, macro clock pins counted as sinks and clock gates not.
if {$mode eq "func"} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
  }
  foreach clock {clk pi_clk spi_sclk tap_tck} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach macro $macros {
      foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin is_register_clock] || ![get_property $pin is_clock]} continue
        if {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} { lappend pins $pin }
      }
    }
    set latencies {}
    foreach pin $pins {
      set rise [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      set fall [expr {([get_property $pin arrival_max_fall] + [get_property $pin arrival_min_fall]) / 2.0}]
      lappend latencies [expr {min($rise, $fall)}]
    }
    set latencies [lsort -real $latencies]
    if {![llength $latencies]} {
      puts $out [format "clock %-5s %-8s %6d" $corner $clock 0]
      continue
    }
    puts $out [format "clock %-5s %-8s %6d %9.3f %9.3f %9.3f" $corner $clock [llength $latencies] \
      [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
  }
}
close $out
puts "handoff timing: $mode $corner in $report"
