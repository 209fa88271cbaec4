# ============================================================================
# timing.tcl : slow-corner timing of one mode after placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_MODE)
open_stage place {slow}
read_mode $mode
estimate_parasitics -placement

set report $build/timing_$mode.txt
set out [open $report w]
puts $out "mode $mode, corner slow, placement parasitics, ideal clocks"
puts $out [format "  %-28s %10.3f ns" "setup worst slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "  %-28s %10.3f ns" "setup total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "  %-28s %10d" "setup violating endpoints" [sta::endpoint_violation_count max]]
puts $out [format "  %-28s %10.3f ns" "hold worst slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
