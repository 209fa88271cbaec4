# ============================================================================
# names.tcl : flat names for the cells and nets that the tree and the resizer made
# ============================================================================
# The tree and repair name their cells and nets after the nets they buffer, with the hierarchy's slashes
# and escaped brackets inside (clkbuf_0_u_core/u_pixel_in/u_fifo/entry_clk\[8\]). A SPEF written from the
# database names them in a way that the timer can't find again: reading final-11's routed extraction
# gave over a thousand STA-1648 and STA-1650 warnings, and the ECO stages timed those clock nets on the
# placement estimate. With these names flattened before extraction, a scratch session on final-12's
# routed database read its SPEF with no such warning. Registers and every name that starts with u_ keep
# their names. The mapping is the same in every session, so a stage that renames before reading the
# SPEF of one that renamed before writing it finds every name.
proc flat_name {name} { return [string map {"\\/" "_" "\\\[" "_" "\\\]" "_" "/" "_" "\[" "_" "\]" "_"} $name] }

proc flatten_tool_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string match "u_*" $name] || [string first "/" $name] < 0} continue
    $object rename [flat_name $name]
    incr renamed
  }
  puts "names flattened: $renamed"
  return $renamed
}
