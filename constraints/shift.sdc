# ============================================================================
# shift.sdc : scan shift and capture constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 50.0 [get_ports clk]

set_clock_uncertainty -setup 1.5  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode puts every flop on clk through the clock muxes and hands every reset to rst_n
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# Once the tree is built its insertion delay is part of every tester path. The budgets below count from the
# clk pad and set no reference pin, so nothing else makes the clock propagated in the flow's sessions.
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# Test mode hands every reset to rst_n, which the tester holds high through shift and capture and changes only
# with the clock stopped. It has no clock to hold against, as in func, so its recovery paths get the core
# period as a bound instead of a budget.
set_max_delay 8.62 -ignore_clock_latency -from [get_ports rst_n]
# The tester releases rst_n with the clock stopped, so the release has no removal or hold requirement
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Tester ports (clk)
# ----------------------------------------------------------------------------
# The functional clock inputs are deselected at their muxes and carry nothing timed
set tester_inputs [get_ports {scan_en pi_data[*] pi_valid pi_sot pi_eol spi_cs_n spi_mosi tap_tms tap_tdi tap_trst_n}]
# The tester's budgets count from the clock's edge at the clk pad (pin timing)
set tester_clock  [list -clock clk]
set_input_delay  {*}$tester_clock -max 10.0 $tester_inputs
set_input_delay  {*}$tester_clock -min 0.0  $tester_inputs
set_output_delay {*}$tester_clock -max 10.0 [all_outputs]
set_output_delay {*}$tester_clock -min 0.0  [all_outputs]
