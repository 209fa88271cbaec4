# ============================================================================
# dumai_mpe.toml : sign-off configuration of the chip
# ============================================================================

include = "signoff/dumai_mpe.limits.toml"
design  = "design.json"

[files]
synth = "build/dumai_mpe/synth.v"
odb   = "build/dumai_mpe/final.odb"
gds   = "build/dumai_mpe/final.gds"

# ----------------------------------------------------------------------------
# Corners, with the pad library beside the cells
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Timing cases
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_*/u_cell/pad"]
reason = "every output drives the board's 10 pF, above the pad's Liberty capacitance limit but inside its delay tables"
