# ============================================================================
# scan.tcl : scan flop replacement and scan enable
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan {slow}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set_dft_config -max_chains 16 -clock_mixing clock_mix

# scan_replace crashes on flops whose supply pins are already joined, so they are freed and joined again after it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { $iterm disconnect }
  }
}
scan_replace
global_connect

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Every scan flop takes its enable from the scan_en pad now, so that placement and repair see the full net.
# The scan inputs stay open until the chains are stitched by location after placement.
set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set scan_enable [[$pad findITerm p2c] getNet]
  }
}
if {$scan_enable eq ""} { error "no pad drives scan_en" }

set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
puts "scan flops: $scan_flops"

save_stage scan
