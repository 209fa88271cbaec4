# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 8.62  [get_ports clk]
create_clock -name pi_clk   -period 17.24 [get_ports pi_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
create_clock -name tap_tck  -period 100.0 [get_ports tap_tck]

# The output clock is pi_clk forwarded through its own pad, so output data is timed at that pad
create_generated_clock -name po_clk -source [get_ports pi_clk] -divide_by 1 [get_ports po_clk]

set_clock_uncertainty -setup 0.259 [get_clocks clk]
set_clock_uncertainty -setup 0.518 [get_clocks {pi_clk po_clk}]
set_clock_uncertainty -setup 3.0   [get_clocks {spi_sclk tap_tck}]
set_clock_uncertainty -hold  0.05  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Operation holds test_mode low, so every domain runs on its own functional clock
set_case_analysis 0 [get_ports test_mode]
# Operation holds scan_en low, so scan flops take functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# With scan_en low no scan flop captures its SCD input, but the flops' Liberty times SCD against the
# clock without a condition on SCE, so the chains would show up as paths between every pair of domains.
# Both drive strengths are named, since timing repair upsizes some scan flops (18 after placement at
# a822d75, whose SCD inputs then read as the worst func setup endpoints).
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}]

# test_mode holds every domain's clock mux on its functional clock. The timer's clock network does not
# follow that constant, so the test clock input of each mux is cut as well, or the domains show two clocks.
set_disable_timing -from A1 -to X [get_cells {u_core/u_pi_clk_mux/u_mux u_core/u_spi_clk_mux/u_mux u_core/u_tap_clk_mux/u_mux}]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Pixel input port (pi_clk)
# ----------------------------------------------------------------------------
# Budgets at the pads count from the clock's edge at its own pad (pin timing), as the board sees them, so the
# clock tree's insertion delay is part of every port path: it eases input setup and output hold and costs
# input hold, which the flow repairs with delay on the input side.
set pixel_inputs [get_ports {pi_data[*] pi_valid pi_sot pi_eol}]
set_input_delay -clock pi_clk -max 7.8 $pixel_inputs
set_input_delay -clock pi_clk -min 1.0 $pixel_inputs

# ----------------------------------------------------------------------------
# Pixel output port (po_clk)
# ----------------------------------------------------------------------------
set pixel_outputs   [get_ports {po_data[*] po_valid po_sot po_eol}]
set forwarded_clock [at_mean_arrival po_clk]
set_output_delay {*}$forwarded_clock -max 6.9 $pixel_outputs
set_output_delay {*}$forwarded_clock -min 0.0 $pixel_outputs

# ----------------------------------------------------------------------------
# SPI target (spi_sclk)
# ----------------------------------------------------------------------------
set spi_clock [list -clock spi_sclk]
set_input_delay  {*}$spi_clock -max 40.0 [get_ports spi_mosi]
set_input_delay  {*}$spi_clock -min 0.0  [get_ports spi_mosi]
set_output_delay {*}$spi_clock -max 40.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock -min 0.0  [get_ports spi_miso]

# The frame logic leaves reset when spi_cs_n falls, timed as recovery against the next rising spi_sclk
set_input_delay  {*}$spi_clock -max 40.0 [get_ports spi_cs_n]
set_input_delay  {*}$spi_clock -min 0.0  [get_ports spi_cs_n]

# ----------------------------------------------------------------------------
# Test access port (tap_tck)
# ----------------------------------------------------------------------------
set tap_clock [list -clock tap_tck]
set_input_delay  {*}$tap_clock -max 40.0 [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$tap_clock -min 0.0  [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_clock -max 40.0 [get_ports tap_tdo]
set_output_delay {*}$tap_clock -min 0.0  [get_ports tap_tdo]

# ----------------------------------------------------------------------------
# Asynchronous ports
# ----------------------------------------------------------------------------
# The resets come from the board with no clock, so their recovery paths are bounded to one core period instead of a budget.
set_max_delay 8.62 -ignore_clock_latency -from [get_ports {rst_n tap_trst_n}]
# These inputs have no clock to hold against; their release is taken by synchronizers
set_false_path -hold -from [get_ports {rst_n tap_trst_n}]

# Status outputs are read as levels by the host, so they get the core period as a bound and no budget
set_max_delay 8.62 -ignore_clock_latency -to [get_ports {irq bist_done bist_fail}]
# A level read by the host at its own time has no hold requirement
set_false_path -hold -to [get_ports {irq bist_done bist_fail}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Pixel FIFO Gray pointers and the port reset cross between clk and pi_clk through synchronizers.
# Each direction is bounded to one core period so that pointer bits stay within a cycle of each other.
set_max_delay 8.62 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pi_clk]
# Synchronizers take the crossing, so it has no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks pi_clk]
# FIFO write pointer and data toward the core, bounded as above
set_max_delay 8.62 -ignore_clock_latency -from [get_clocks pi_clk] -to [get_clocks clk]
# Synchronizers take the crossing, so it has no hold requirement
set_false_path -hold -from [get_clocks pi_clk] -to [get_clocks clk]

# SPI frames reach the register file through a handshake, and read data is held stable for the shift register
set_max_delay 8.62 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
# The handshake takes the crossing, so it has no hold requirement
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
# Register read data is stable for several SPI edges before the shift register loads it
set_max_delay 8.62 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
# Stable data has no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# The BIST start crosses from the TAP into the core through a synchronizer
set_max_delay 8.62 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
# The synchronizer takes the crossing, so it has no hold requirement
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
# BIST status is stable while the TAP captures it
set_max_delay 8.62 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
# Stable data has no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
