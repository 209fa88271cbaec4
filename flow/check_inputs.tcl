# ============================================================================
# check_inputs.tcl : stop on standard-cell inputs left open
# ============================================================================

# The tree builder once left the clones of two clock-tree buffers with an open input, which cut the clock of
# eight registers and macros without an error from the tool.
proc check_inputs {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} { error "[llength $open] cell inputs are not connected: [lrange $open 0 9]" }
}
