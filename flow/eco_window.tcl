# ============================================================================
# eco_window.tcl : repair on routed parasitics ahead of the incremental global route
# ============================================================================
# The ECO stages read the SPEF of a routed stage and then let the resizer estimate each net that it
# changes from placement. With the SPEF alone the resizer timed new nets with no wire (EST-0027): in run
# final-09 its design-rule repair put an sg13g2_buf_1 on 287 fF (1.41 ns) and left the stage 0.28 ns
# worse than routed. Estimating before the SPEF is read stops repair_design (EST-0104). With the placement
# source, repair_timing stops inside the incremental global route (GRT-0703), and with the routed source
# its moves stop on nets whose global route it can't rebuild (RSZ-0074); outside the window it ran, and
# took a scratch session on final-09's routed database from -0.99 to -0.24 ns in three passes. So repair
# runs before the window opens, and each net it changed is reconnected inside the window, so that the
# global router routes it again.
proc estimate_changed_nets {} {
  est::set_parasitics_src placement
}

# A net that repair created before the window opened was left with neither guides nor wire by the
# reconnection alone (210 open nets in run final-09), so each such net is made again inside the window,
# with its pins and its name, where the global router takes it as new.
proc touch_changed_nets {before} {
  set block [ord::get_db_block]
  set touched 0
  set remade 0
  set after [net_signatures]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {![dict exists $before $name] && ![llength [$net getBTerms]]} {
      set fresh [odb::dbNet_create $block ${name}_eco_remade]
      $fresh setSigType [$net getSigType]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $fresh
      }
      odb::dbNet_destroy $net
      $fresh rename $name
      incr remade
      continue
    }
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    incr touched
  }
  puts "changed nets reconnected inside the incremental window: $touched, new nets made again: $remade"
  return [expr {$touched + $remade}]
}
