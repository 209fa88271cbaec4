# ============================================================================
# setup.tcl : kit views, corners and shared flow settings
# ============================================================================

set root   [file normalize [file join [file dirname [info script]] ..]]
set design dumai_mpe
set build  [expr {[info exists ::env(FLOW_BUILD)] ? [file normalize $::env(FLOW_BUILD)] : "$root/build/$design"}]
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist

set lef_files [list \
  $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef \
  $kit/sg13g2_sram/lef/$sram_cell.lef \
  $root/flow/bondpad.lef]

# Cell, pad and SRAM views of each corner; the SRAM is characterized at -55 C for the fast corner
set corner_libs(slow) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib]
set corner_libs(typ) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib]
set corner_libs(fast) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Pads would serve ABC as buffers, the bus holder is no logic, and clock gates appear only where the RTL puts them
set dont_use_cells {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}
set site           CoreSite

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Metal1 carries rails and cell pins, TopMetal1 and TopMetal2 only the grid
set signal_layers   {Metal2 Metal5}
set clock_layers    {Metal3 Metal5}
set grid_layers     {TopMetal1 TopMetal2}
set track_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x   0.48
set track_pitch_y   0.42

# Shared machines give a run fewer threads through FLOW_THREADS
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Session helpers
# ----------------------------------------------------------------------------
proc read_views {corners} {
  global lef_files corner_libs
  foreach lef $lef_files { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
  }
}

# Wire estimates per micron. The LEF's layer values give about half the capacitance that extraction with the
# kit's OpenRCX rules finds on the routed design (Metal3 0.092 against 0.183 fF/um in run route-01), so long
# nets were sized for half their load and missed setup by up to 8.8 ns once extracted. These values are the
# OpenROAD flow scripts' correlation of the same rules for this kit (their platform's setRC.tcl), in kOhm and
# pF per micron and kOhm per cut.
proc set_wire_rc_calibrated {} {
  set_layer_rc -layer Metal1 -resistance 8.54576e-3 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519e-3 -capacitance 1.69121e-4
  set_layer_rc -layer Metal3 -resistance 1.54329e-3 -capacitance 1.82832e-4
  set_layer_rc -layer Metal4 -resistance 6.31424e-4 -capacitance 1.66454e-4
  set_layer_rc -layer Metal5 -resistance 6.84051e-4 -capacitance 8.57431e-5
  foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -via $via -resistance 2.0e-3 }
  set_layer_rc -via TopVia1 -resistance 0.4e-3
  set_layer_rc -via TopVia2 -resistance 0.22e-3
  set_wire_rc -signal -resistance 2.07259e-3 -capacitance 1.73072e-4
  set_wire_rc -clock  -resistance 2.48603e-3 -capacitance 1.44812e-4
}

proc open_stage {stage {corners {slow fast}}} {
  global build threads signal_layers clock_layers dont_use_cells
  set_thread_count $threads
  read_views $corners
  read_db $build/$stage.odb
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_wire_rc_calibrated
}

proc read_mode {mode} {
  global root
  read_sdc $root/constraints/$mode.sdc
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb.tmp
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}
