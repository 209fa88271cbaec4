# ============================================================================
# floorplan_settings.tcl : die, pad map and macro placement targets
# ============================================================================

# ----------------------------------------------------------------------------
# Die and core (um)
# ----------------------------------------------------------------------------
# The core width gives 52 % utilization of cells and macros after placement
# (2.84 mm2 on a core 1,708.56 um high); the pad edges set the height
set die_area  {0 0 3950.40 2450}
set core_area {375.36 370.44 3575.04 2079.00}
set row_height 3.78
set target_utilization 52.0

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
# 70 um bond pads and the seal ring lie between the pad cells and the die edge
set pad_ring_offset 140
set bond_pad_size   70
set pad_corner      180
set pad_width       80
set pad_fillers     {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

set supply_masters [dict create \
  sg13g2_IOPadVdd   VDD \
  sg13g2_IOPadVss   VSS \
  sg13g2_IOPadIOVdd IOVDD \
  sg13g2_IOPadIOVss IOVSS]

# West and east edges run south to north, north and south edges west to east.
# Signals keep the pad map's order; supply pads are spread along each edge to feed the rings evenly.
set pad_map [dict create]
set west_bits {}
set east_bits {}
for {set bit 0} {$bit < 8} {incr bit} { lappend west_bits "pi_data\[$bit\]"; lappend east_bits "po_data\[$bit\]" }
set west_high {}
set east_high {}
for {set bit 8} {$bit < 16} {incr bit} { lappend west_high "pi_data\[$bit\]"; lappend east_high "po_data\[$bit\]" }
dict set pad_map west  [concat pi_clk $west_bits IOVDD IOVSS $west_high pi_valid pi_sot pi_eol]
dict set pad_map east  [concat po_clk $east_bits IOVDD IOVSS $east_high po_valid po_sot po_eol]
dict set pad_map north {spi_sclk spi_cs_n spi_mosi spi_miso VDD VSS rst_n irq tap_tck tap_tms tap_tdi tap_tdo
                        tap_trst_n VDD VSS test_mode scan_en bist_done bist_fail}
dict set pad_map south {clk VDD VSS VDD VSS VDD VSS}

# ----------------------------------------------------------------------------
# Tile buffer macros
# ----------------------------------------------------------------------------
# Instance names give buffer (A = 0, B = 1, C = 2) and macro (even low, even high, odd low, odd high)
set macro_role_pattern {g_buffer\[(\d)\].*g_macro\[(\d)\]}
set macro_roles [dict create 0 {even low} 1 {even high} 2 {odd low} 3 {odd high}]

# Low halves fill the west block and high halves the east block, from the core's west edge
set macro_block_x    [dict create low 140.0 high 2275.2]
set bank_orientation [dict create even R0 odd MX]
set macro_height     191.34
set channel_width    130.0
set buffer_gap       40.0
set macro_top_margin 45.36
set macro_halo       10.0
