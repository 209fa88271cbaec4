# ============================================================================
# final_views.tcl : parasitics and timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(FLOW_CORNER)
open_stage final [list $corner]
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's reference OpenRCX rules are nominal. Sign-off builds its slow and fast corners from them by
# scaling every capacitance by 1.12 and 0.88 and leaving resistance nominal, as its parasitics note and
# its SPEF files show, so the views are scaled the same way.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
set scale [dict get $capacitance_scale $corner]
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $build/final_$corner.spef
read_spef -corner $corner $build/final_$corner.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# One corner a session, because with several loaded the fast view takes the slow clock-to-output
read_mode func
write_timing_model -library_name ${design}_$corner $build/final_$corner.lib

report_parasitic_annotation
report_tns
report_wns
report_worst_slack -min
