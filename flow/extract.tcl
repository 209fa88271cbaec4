# ============================================================================
# extract.tcl : parasitics of a routed stage at the slow and fast corner, and its timing
# ============================================================================
# The extraction runs in a session of its own that saves nothing. extract_parasitics drops the router's
# patches from the database it reads, so a session that extracts and then routes again starts from wires
# that are not the ones routed; the ECO stages read these files instead.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] names.tcl]

set stage $::env(FLOW_STAGE)
set mode  [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
open_stage $stage {slow fast}
set ::clock_tree_built 1
read_mode $mode
flatten_tool_names

# The kit's rules are nominal. The ECO passes take each corner's file with resistance and capacitance
# scaled by 1.11 and 0.89, a margin over sign-off's corners, which scale capacitance alone by 1.12 and 0.88.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {corner factor} {slow 1.11 fast 0.89} {
  extract_parasitics -ext_model_file $rules
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $build/${stage}_$corner.spef.tmp
  file rename -force $build/${stage}_$corner.spef.tmp $build/${stage}_$corner.spef
}
foreach corner {slow fast} { read_spef -corner $corner $build/${stage}_$corner.spef }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report $build/${stage}_extract_$mode.txt
set out [open $report w]
puts $out "stage $stage, mode $mode, extracted parasitics scaled to the slow and fast corner, propagated clocks"
puts $out [format "  %-28s %10.3f ns" "setup worst slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "  %-28s %10.3f ns" "setup total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "  %-28s %10d" "setup violating endpoints" [sta::endpoint_violation_count max]]
puts $out [format "  %-28s %10.3f ns" "hold worst slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "  %-28s %10d" "hold violating endpoints" [sta::endpoint_violation_count min]]
close $out
tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 -format full_clock_expanded}
tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 -format full_clock_expanded}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout}
puts [exec head -n 5 $report]
