# ============================================================================
# grid.tcl : core ring, top-metal mesh, rails and macro straps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] floorplan_settings.tcl]

open_stage scan {slow}
set block    [ord::get_db_block]
set core_box [$block getCoreArea]
set die_box  [$block getDieArea]

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------
# The budget is 1.6 % of 1.2 V (19.2 mV) at full load, 110 mW or 92 mA on each rail,
# over a 2.8 x 1.71 mm core: 19.2 nA/um2 on average, taken as twice that in the lane column.
# All supply pads sit on the north and south edges, so current runs north-south on TopMetal1
# and the worst point is mid-height. A strap of width w at pitch p, fed from both ends, drops
# J p R H^2 / 8w = 2 x 19.2e-9 x 0.021 x 1709^2 / 8 x p/w = 0.29 mV x p/w.
# At 10 um every 200 um that is 5.9 mV, and the TopMetal2 straps at the same size spread it sideways.
# The north ring between a pad and the east corner (830 um) carries up to 46 mA along 2.8 mm,
# 16.4 uA/um x 0.0145 / 20 x 830^2 / 2 = 4.1 mV on 20 um of TopMetal2.
# Metal1 rails between straps of one net (200 um) add 0.2 mV, via stacks about 0.3 mV,
# and the Metal5 macro straps, 3 mA a macro, about 1 mV, which leaves about 7 mV of margin.
set ring_width    20.0
set ring_spacing  5.0
set ring_offset   2.0
set mesh_width    10.0
set mesh_pitch    200.0
set mesh_offset   60.0
set rail_width    0.44
set macro_width   4.0
set macro_pitch   40.0
set macro_offset  8.0

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
  -spacing $mesh_width -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
  -spacing $mesh_width -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro straps
# ----------------------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. VDD! covers only the 38.8 um
# periphery band along the pin edge and VDDARRAY! the array above it; a VDD strap 8 um from either
# macro edge lands in the periphery band in both orientations.
define_pdn_grid -name macros -macro -cells $sram_cell -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer Metal5 -width $macro_width -pitch $macro_pitch -offset $macro_offset \
  -spacing $macro_width
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Pad feeds on the north and south edges
# ----------------------------------------------------------------------------
# pdngen joins the ring to the pad ring only on the east and west edges. On the north and south edges a
# TopMetal1 feed to the pads' vdd bus would cross their vss bus, so each VDD pad gets a TopMetal2 feed
# from its own TopMetal2 pin onto the outer (VDD) ring, and each VSS strap runs on in TopMetal1 to the
# inner vss bus. Both join by overlap, without vias.
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set feeds [odb::dbSWire_create $vdd ROUTED]
set strap_feeds [odb::dbSWire_create $vss ROUTED]
set ring_low  [expr {[$core_box yMin] - round(($ring_offset + 2 * $ring_width + $ring_spacing) * $dbu)}]
set ring_high [expr {[$core_box yMax] + round(($ring_offset + 2 * $ring_width + $ring_spacing) * $dbu)}]

# TopMetal2 wider than 30 um needs slits (Slt.c.TM2 in the kit's layout rules), so each feed is drawn as
# parallel strips of at most 30 um with the 3 um gaps of a slit between them.
set feed_strip_max 30.0
set feed_gap       3.0
proc feed_strips {wire layer x0 y0 x1 y1} {
  global dbu feed_strip_max feed_gap
  set width [expr {($x1 - $x0) / double($dbu)}]
  set count [expr {int(ceil(($width + $feed_gap) / ($feed_strip_max + $feed_gap)))}]
  # Strips of an even share would end off the 5 nm grid, so each is rounded down and the last takes the rest
  set strip [expr {floor(($width - ($count - 1) * $feed_gap) / $count / 0.005) * 0.005}]
  for {set i 0} {$i < $count} {incr i} {
    set left  [expr {$x0 + round($i * ($strip + $feed_gap) * $dbu)}]
    set right [expr {$i == $count - 1 ? $x1 : $left + round($strip * $dbu)}]
    odb::dbSBox_create $wire $layer $left $y0 $right $y1 STRIPE
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} continue
  set box [$inst getBBox]
  if {[$box yMin] >= [$core_box yMax]} {
    set pin_edge [expr {[$box yMax] - round(141.5 * $dbu)}]
    feed_strips $feeds $top_metal2 [expr {[$box xMin] + round(7.5 * $dbu)}] [expr {$ring_high - round($ring_width * $dbu)}] \
      [expr {[$box xMax] - round(7.5 * $dbu)}] $pin_edge
  } elseif {[$box yMax] <= [$core_box yMin]} {
    set pin_edge [expr {[$box yMin] + round(141.5 * $dbu)}]
    feed_strips $feeds $top_metal2 [expr {[$box xMin] + round(7.5 * $dbu)}] $pin_edge \
      [expr {[$box xMax] - round(7.5 * $dbu)}] [expr {$ring_low + round($ring_width * $dbu)}]
  }
}

set bus_high [expr {[$die_box yMax] - round(($pad_ring_offset + 160.0) * $dbu)}]
set bus_low  [expr {[$die_box yMin] + round(($pad_ring_offset + 160.0) * $dbu)}]
foreach wire [$vss getSWires] {
  foreach box [$wire getWires] {
    if {[$box getTechLayer] ne $top_metal1 || [$box getDY] < [$box getDX]} continue
    if {[$box yMax] == $ring_high && [$box xMin] > [$core_box xMin] && [$box xMax] < [$core_box xMax]} {
      odb::dbSBox_create $strap_feeds $top_metal1 [$box xMin] $ring_high [$box xMax] $bus_high STRIPE
      odb::dbSBox_create $strap_feeds $top_metal1 [$box xMin] $bus_low [$box xMax] $ring_low STRIPE
    }
  }
}

save_stage grid
