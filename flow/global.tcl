# ============================================================================
# global.tcl : global placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage grid {slow fast}
read_mode func
set block [ord::get_db_block]

# Repair sees the test inputs as free, so that the scan enable and test mode nets get their trees
# and shift paths stay in view; each sign-off mode holds them by case analysis
unset_case_analysis [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Pad nets
# ----------------------------------------------------------------------------
# The board load lies beyond the output pads' Liberty limit by design, and nothing may sit between a port and its pad
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage global

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
