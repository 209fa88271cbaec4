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
# The kit's reference OpenRCX rules are nominal. Sign-off's slow corner takes maximum and its fast corner
# minimum resistance and capacitance, about 11 % from nominal for this kit, so both are scaled by that much.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale [dict create slow 1.11 typ 1.0 fast 0.89]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
set scale [dict get $rc_scale $corner]
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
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
