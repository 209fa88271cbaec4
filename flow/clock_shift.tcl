# ============================================================================
# clock_shift.tcl : shift-mode hold repair after the clock tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]

# Port budgets with a reference pin can't be replaced within a session, so the shift constraints get a
# session of their own after the functional repair in clock.tcl
open_stage clock {slow fast}
set ::clock_tree_built 1
read_mode shift
estimate_parasitics -placement
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Scan chains are stitched later and run through every domain on the core clock, so shift paths are held
# to the same margin as functional ones.
# The scan enable reaches the falling-edge SPI output flop half a shift period after launch, through a
# buffer tree of about 13 ns. Repair would otherwise delay the whole tree at its root to mend a few short
# branches; the setup margin covers the reference register, which a session of both corners picks
# differently from sign-off's single corner.
set hold_margin  0.05
set setup_margin 0.3
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_gate_cloning
detailed_placement
check_placement -verbose
global_connect

check_inputs
save_stage clock

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
