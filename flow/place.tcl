# ============================================================================
# place.tcl : shift-mode repair of the placed design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage global {slow fast}
read_mode shift

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Placement repair sees the scan enable as one net of 9,600 loads and buffers
# it for slew alone. Falling-edge flops capture it half a shift period after
# launch, so its buffers are repaired again with the shift constraints.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.5
detailed_placement
check_placement -verbose
global_connect

save_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_tns
report_wns
