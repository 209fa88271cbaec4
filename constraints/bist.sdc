# ============================================================================
# bist.sdc : memory BIST mode constraints
# ============================================================================

source [file join [file dirname [info script]] func.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# BIST drives the macros through their own BIST ports, which selects the BIST timing arcs of the SRAM views
set_case_analysis 1 [get_pins u_core/u_bist/bist_active_reg/Q]
