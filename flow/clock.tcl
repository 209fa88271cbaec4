# ============================================================================
# clock.tcl : clock trees, level balancing and post-tree repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_inputs.tcl]

open_stage stitch {slow fast}
read_mode func
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set trunk_cell          sg13g2_buf_16
set trunk_spacing       700.0
set delay_cell          sg13g2_buf_4
set root_cell           sg13g2_buf_8
set tree_cells          {sg13g2_buf_8}
set cluster_size        8
set cluster_diameter    60
set buffer_distance     200
set sink_reach          200.0
set hold_margin         0.05
set output_delay_cell   sg13g2_dlygate4sd3_1
set output_delay_count  3

# ----------------------------------------------------------------------------
# Clock network queries
# ----------------------------------------------------------------------------
proc to_um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc pad_of {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  error "no pad on port $port"
}

# Sinks end a tree, clock gates and muxes start a new level, buffers and inverters pass the clock on
proc clock_role {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match sg13g2_IOPad* $name]} { return sink }
  if {[$master findMTerm GCLK] ne "NULL"} { return gate }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} { return buffer }
  if {[$master isSequential]} { return sink }
  return mux
}

# Number of gates and muxes between a load and the deepest sink below it
proc levels_below {iterm} {
  global level_memo
  set inst [$iterm getInst]
  set role [clock_role $inst]
  if {$role eq "sink"} { return 0 }
  set key [$inst getName]
  if {[info exists level_memo($key)]} { return $level_memo($key) }
  set deepest 0
  set out [output_of $inst]
  if {$out ne "NULL" && [$out getNet] ne "NULL"} {
    foreach load [loads [$out getNet]] { set deepest [expr {max($deepest, [levels_below $load])}] }
  }
  set level_memo($key) [expr {$role eq "buffer" ? $deepest : $deepest + 1}]
  return $level_memo($key)
}

# Register and macro clock pins fed by a net; a mux leads to another clock and is not followed
proc sinks_under {net} {
  set found {}
  foreach load [loads $net] {
    set inst [$load getInst]
    set role [clock_role $inst]
    if {$role eq "sink"} {
      if {[[$inst getMaster] getName] ni {sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA sg13g2_IOPadOut4mA}} { lappend found $load }
      continue
    }
    if {$role eq "mux"} continue
    set out [output_of $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend found {*}[sinks_under [$out getNet]] }
  }
  return $found
}

# Every net of a clock network below a root, the root included
proc clock_nets {net} {
  set found [list $net]
  foreach load [loads $net] {
    set inst [$load getInst]
    if {[clock_role $inst] eq "sink"} continue
    set out [output_of $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend found {*}[clock_nets [$out getNet]] }
  }
  return $found
}

proc sink_pin {iterm} { return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }

# Late arrival of the edge that a sink acts on. A scan lockup latch opens on the falling edge, which passed
# the pi_clk mux 0.52 ns after the rising one in run final-20; it is read less the edge's own time, half a
# period, since every clock has the default waveform.
proc sink_edge {iterm} { return [expr {[[$iterm getMTerm] getName] eq "GATE_N" ? "fall" : "rise"}] }
proc edge_arrival {pin edge} {
  if {$edge eq "rise"} { return [get_property $pin arrival_max_rise] }
  set period [get_property [lindex [get_property $pin clocks] 0] period]
  return [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
}
proc active_arrival {iterm} { return [edge_arrival [sink_pin $iterm] [sink_edge $iterm]] }

# Earliest, latest and mean late arrival over a list of sinks. A pin that no clock reaches yet reads as
# infinite and is left out; a list with no measured pin gives an empty result.
proc latency_range {iterms} {
  set values {}
  foreach iterm $iterms {
    set value [get_property [sink_pin $iterm] arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e3} { lappend values $value }
  }
  if {![llength $values]} { return {} }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Clock gates below a net, each with the number of gates above it
proc gates_below {net {depth 0}} {
  set found {}
  foreach load [loads $net] {
    set inst [$load getInst]
    set role [clock_role $inst]
    if {$role in {sink mux}} continue
    set out [output_of $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {$role eq "gate"} {
      lappend found [list $depth $inst]
      lappend found {*}[gates_below [$out getNet] [expr {$depth + 1}]]
    } else {
      lappend found {*}[gates_below [$out getNet] $depth]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Construction helpers
# ----------------------------------------------------------------------------
proc place_cell {cell name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  if {$inst eq "NULL"} { error "cell $name could not be made: the name is taken" }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A pin location pulled just inside the core, where rows are
proc core_point {iterm} {
  global core
  set box [$iterm getBBox]
  set margin 4.0
  set x [expr {min(max([to_um [expr {([$box xMin] + [$box xMax]) / 2}]], [to_um [$core xMin]] + $margin), [to_um [$core xMax]] - $margin)}]
  set y [expr {min(max([to_um [expr {([$box yMin] + [$box yMax]) / 2}]], [to_um [$core yMin]] + $margin), [to_um [$core yMax]] - $margin)}]
  return [list $x $y]
}

# Points every spacing along an L-shaped path, which turns once: after its horizontal leg, or after its
# vertical leg when first is vertical
proc path_points {from to spacing {first horizontal}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set points [list $from]
  for {set i 1} {$i <= $count} {incr i} {
    set walked [expr {$length * $i / $count}]
    if {$first eq "horizontal"} {
      set along_x [expr {min($walked, abs($dx))}]
      set along_y [expr {$walked - $along_x}]
    } else {
      set along_y [expr {min($walked, abs($dy))}]
      set along_x [expr {$walked - $along_y}]
    }
    lappend points [list [expr {$x0 + ($dx < 0 ? -$along_x : $along_x)}] [expr {$y0 + ($dy < 0 ? -$along_y : $along_y)}]]
  }
  return $points
}

# A cell at each point, the first driven by the net; the last drives a new net that takes the given loads
proc build_chain {net name points cell moved {type CLOCK}} {
  set driver $net
  set segments {}
  set index 0
  foreach point $points {
    set stage [place_cell $cell ${name}_$index {*}$point]
    [$stage findITerm A] connect $driver
    set driver [odb::dbNet_create [ord::get_db_block] ${name}_net_$index]
    $driver setSigType $type
    [$stage findITerm X] connect $driver
    lappend segments $driver
    incr index
  }
  foreach load $moved {
    $load disconnect
    $load connect $driver
  }
  return $segments
}

# Loads that end fewer levels below the net than the deepest ones move to a delay chain of their own.
# Each entry of ::chains holds the reference sinks, the chain's own sinks and its buffers.
proc split_levels {net name} {
  global chains root_cell
  set groups [dict create]
  foreach load [loads $net] { dict lappend groups [levels_below $load] $load }
  if {[dict size $groups] < 2} return
  set deepest [tcl::mathfunc::max {*}[dict keys $groups]]
  set reference {}
  foreach load [dict get $groups $deepest] {
    set out [output_of [$load getInst]]
    if {$out ne "NULL" && [clock_role [$load getInst]] ne "mux"} { lappend reference {*}[sinks_under [$out getNet]] }
  }
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  dict for {level members} $groups {
    if {$level == $deepest} continue
    set head [place_cell $root_cell ${name}_level_${level}_delay_0 [to_um $x] [to_um $y]]
    [$head findITerm A] connect $net
    set out [clock_net ${name}_level_$level]
    [$head findITerm X] connect $out
    foreach load $members {
      $load disconnect
      $load connect $out
    }
    set own [sinks_under $out]
    if {[llength $reference] && [llength $own]} {
      lappend chains [list [expr {$deepest - $level}] $reference $own [list $head] ${name}_level_${level}_delay]
    }
  }
}

# One more delay buffer at the front of a chain. The chain's first cell stays the driver of its net, since
# a delay cell on a tree root of 400 fF gave a 0.6 ns clock edge that routing made worse.
proc extend_chain {buffers name} {
  global delay_cell
  set first [lindex $buffers 0]
  set input [[$first findITerm A] getNet]
  lassign [$first getLocation] x y
  set index [llength $buffers]
  set stage [place_cell $delay_cell ${name}_$index [to_um $x] [to_um $y]]
  set link [clock_net ${name}_link_$index]
  [$first findITerm A] disconnect
  [$first findITerm A] connect $link
  [$stage findITerm A] connect $input
  [$stage findITerm X] connect $link
  return [linsert $buffers 0 $stage]
}

# A net of more loads than the limit is split by location under buffers of its own. The loads are cut in
# two at the widest gap along the axis of their larger spread, again until each part is within the limit,
# so that no part spans two clusters. Sorting by x alone and cutting into equal parts had put a tree
# buffer in the west macro block into one group with the east block's macro and capture-enable flops:
# the group's buffer drove 1.3 mm of wire, and the macro clock pin on it saw 0.39 ns of slew at the
# typical corner (run at 672fb85, buffer 2, macro 1).
proc load_point {load} {
  lassign [[$load getInst] getLocation] x y
  return [list [to_um $x] [to_um $y]]
}

proc split_by_gaps {members limit} {
  if {[llength $members] <= $limit} { return [list $members] }
  set xs [lmap load $members {lindex [load_point $load] 0}]
  set ys [lmap load $members {lindex [load_point $load] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap load $members {list [lindex [load_point $load] $axis] $load}]]
  set sorted [lmap entry $keyed {lindex $entry 1}]
  set coords [lmap entry $keyed {lindex $entry 0}]
  # The cut keeps at least a fifth of the loads on each side, so that a chain of small gaps can't peel
  # off one load at a time
  set count [llength $sorted]
  set low  [expr {max(1, $count / 5)}]
  set high [expr {$count - $low}]
  set best $low
  set widest -1.0
  for {set i $low} {$i <= $high} {incr i} {
    set gap [expr {[lindex $coords $i] - [lindex $coords [expr {$i - 1}]]}]
    # Gaps within a micron of each other count as equal, and the cut nearer the middle wins
    set middle [expr {$count / 2.0}]
    if {$gap > $widest + 1.0 || (abs($gap - $widest) <= 1.0 && abs($i - $middle) < abs($best - $middle))} {
      set widest [expr {max($gap, $widest)}]
      set best $i
    }
  }
  return [concat [split_by_gaps [lrange $sorted 0 [expr {$best - 1}]] $limit] [split_by_gaps [lrange $sorted $best end] $limit]]
}

proc limit_fanout {net limit cell} {
  set members [loads $net]
  if {[llength $members] <= $limit} { return 0 }
  set index 0
  foreach group [split_by_gaps $members $limit] {
    set x 0.0
    set y 0.0
    foreach load $group {
      lassign [load_point $load] load_x load_y
      set x [expr {$x + $load_x / [llength $group]}]
      set y [expr {$y + $load_y / [llength $group]}]
    }
    build_chain $net [$net getName]_split_$index [list [list $x $y]] $cell $group
    incr index
  }
  return 1
}

# Sinks farther than the reach from their driver are grouped by distance, each group under a buffer of its own
proc shorten_leaves {net reach cell} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  lassign [[$driver getInst] getLocation] x0 y0
  set far {}
  foreach load [loads $net] {
    if {[clock_role [$load getInst]] eq "buffer"} continue
    lassign [[$load getInst] getLocation] x y
    if {[to_um [expr {abs($x - $x0) + abs($y - $y0)}]] > $reach} { lappend far $load }
  }
  set index 0
  while {[llength $far]} {
    lassign [[[lindex $far 0] getInst] getLocation] seed_x seed_y
    set group {}
    set rest {}
    foreach load $far {
      lassign [[$load getInst] getLocation] x y
      if {[to_um [expr {abs($x - $seed_x) + abs($y - $seed_y)}]] <= $reach} { lappend group $load } else { lappend rest $load }
    }
    set x 0.0
    set y 0.0
    foreach load $group {
      lassign [[$load getInst] getLocation] load_x load_y
      set x [expr {$x + [to_um $load_x] / [llength $group]}]
      set y [expr {$y + [to_um $load_y] / [llength $group]}]
    }
    build_chain $net [$net getName]_local_$index [list [list $x $y]] $cell $group
    set far $rest
    incr index
  }
  return $index
}

# Chains are sized from the measured tree, the innermost first, since an outer chain compares sinks that
# already include the inner ones. The delay of one stage is read off a delay cell once the chain has one,
# so a chain is sized again in up to three rounds. Returns the shortest stage delay seen.
proc stage_delay {inst} {
  return [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
}

proc size_chains {} {
  global chains
  set shortest 1.0
  set fallback 1.0
  foreach depth [lsort -integer -unique [lmap chain $chains {lindex $chain 0}]] {
    for {set round 0} {$round < 3} {incr round} {
      set sized {}
      set added 0
      foreach chain $chains {
        lassign $chain levels reference own buffers name
        if {$levels == $depth} {
          set reference_range [latency_range $reference]
          set own_range [latency_range $own]
          set stage [stage_delay [lindex $buffers 0]]
          if {![llength $reference_range] || ![llength $own_range] || !($stage > 0.0 && $stage < 10.0)} {
            puts [format "chain %-64s not sized: reference %d of %d and own %d of %d sinks timed, stage %s" $name \
              [llength $reference_range] [llength $reference] [llength $own_range] [llength $own] $stage]
            lappend sized $chain
            continue
          }
          set gap [expr {[lindex $reference_range 2] - [lindex $own_range 2]}]
          if {[llength $buffers] > 1} { set shortest [expr {min($shortest, $stage)}] }
          set fallback [expr {min($fallback, $stage)}]
          set count [expr {max(0, int(round($gap / $stage)))}]
          for {set i 0} {$i < $count} {incr i} { set buffers [extend_chain $buffers $name] }
          incr added $count
          puts [format "chain %-64s round %d %2d buffers, gap %+.3f ns, stage %.3f ns" $name $round [llength $buffers] $gap $stage]
          set chain [list $levels $reference $own $buffers $name]
        }
        lappend sized $chain
      }
      set chains $sized
      estimate_parasitics -placement
      if {!$added} break
    }
  }
  return [expr {$shortest < 1.0 ? $shortest : $fallback}]
}

# Working down from the root, a gate whose whole subtree arrives early gets buffers in front of its clock
# pin, as many as fit below the latest sink of the clock
proc trim_gates {root stage} {
  global delay_cell
  set latest [lindex [latency_range [sinks_under $root]] 1]
  set gates [gates_below $root]
  foreach depth [lsort -integer -unique [lmap entry $gates {lindex $entry 0}]] {
    foreach entry $gates {
      lassign $entry level gate
      if {$level != $depth} continue
      set range [latency_range [sinks_under [[output_of $gate] getNet]]]
      if {![llength $range]} continue
      set count [expr {int(($latest - [lindex $range 1]) / $stage)}]
      if {$count < 1} continue
      set pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      build_chain [$pin getNet] [$gate getName]_delay [lrepeat $count [list [to_um $x] [to_um $y]]] $delay_cell [list $pin]
      puts [format "trim %-70s %2d buffers" [$gate getName] $count]
    }
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Floorplan references
# ----------------------------------------------------------------------------
# The tap sits at the centre of the central column, between the two macro blocks
set core_centre_x [to_um [expr {([$core xMin] + [$core xMax]) / 2}]]
set west_edge [to_um [$core xMin]]
set east_edge [to_um [$core xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[to_um [expr {([$box xMin] + [$box xMax]) / 2}]] < $core_centre_x} {
    set west_edge [expr {max($west_edge, [to_um [$box xMax]])}]
  } else {
    set east_edge [expr {min($east_edge, [to_um [$box xMin]])}]
  }
}
set tap_point [list [expr {($west_edge + $east_edge) / 2}] [to_um [expr {([$core yMin] + [$core yMax]) / 2}]]]
puts [format "central column %.1f to %.1f um, tap at %.1f %.1f" $west_edge $east_edge {*}$tap_point]

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------
# The pad's own output drives only the first trunk buffer; the trunk carries the clock to the tap on wide wires
set clk_pad  [pad_of clk]
set clk_root [[$clk_pad findITerm p2c] getNet]
set clk_sinks [loads $clk_root]
set points [path_points [core_point [$clk_pad findITerm p2c]] $tap_point $trunk_spacing]
set clk_trunk [build_chain $clk_root clk_trunk $points $trunk_cell $clk_sinks]
set clk_tap [lindex $clk_trunk end]

# ----------------------------------------------------------------------------
# Pixel clock trunk and forwarded clock
# ----------------------------------------------------------------------------
# The pixel clock mux moves to the centre of its sinks, so that in shift mode the core clock reaches it from
# the tap. The forwarded clock leaves the mux on its own buffered path to the po_clk pad.
set pixel_pad  [pad_of pi_clk]
set pixel_root [[$pixel_pad findITerm p2c] getNet]
set pixel_mux  [[lindex [loads $pixel_root] 0] getInst]
set pixel_net  [[output_of $pixel_mux] getNet]
set forward_pad [pad_of po_clk]
set forward_pin [$forward_pad findITerm c2p]

set xs {}
set ys {}
foreach sink [sinks_under $pixel_net] {
  lassign [[$sink getInst] getLocation] x y
  lappend xs [to_um $x]
  lappend ys [to_um $y]
}
set pixel_centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
$pixel_mux setLocation {*}[lmap value $pixel_centre {expr {round($value * $dbu)}}]

set points [path_points [core_point [$pixel_pad findITerm p2c]] $pixel_centre $trunk_spacing]
set pixel_trunk [build_chain $pixel_root pi_clk_trunk [lrange $points 0 end-1] $trunk_cell [list [$pixel_mux findITerm A0]]]

set points [path_points $pixel_centre [core_point $forward_pin] $trunk_spacing vertical]
set forward_trunk [build_chain $pixel_net po_clk_forward [lrange $points 1 end] $trunk_cell [list $forward_pin]]

# The mux is a small cell, and its tree's root buffers lie up to 0.6 mm away: driving them and the forwarded
# clock, it took 1.29 ns at slow in run final-23, which in shift mode put the pixel tree 1.9 ns after the clk
# mean. A trunk buffer beside the mux takes the tree, so that the mux drives only two trunk buffers.
set pixel_tree_loads {}
foreach load [loads $pixel_net] {
  if {[[$load getInst] getName] ne "po_clk_forward_0"} { lappend pixel_tree_loads $load }
}
build_chain $pixel_net pi_clk_root [list $pixel_centre] $trunk_cell $pixel_tree_loads
set pixel_mux_nets [list $pixel_net]

# ----------------------------------------------------------------------------
# SPI and TAP output timing
# ----------------------------------------------------------------------------
# spi_miso and tap_tdo change on the falling edge, which leaves about 7 ns for clock, flop and pad into
# 10 pF, and the output pad alone takes 4.3 to 4.7 ns of it at the slow corner. Each clock pad therefore
# drives a buffer at its own edge with the clock mux beside it, and the output flop and the inverter that
# clocks it sit beside the output pad on a branch of their own, ahead of the domain's tree.
proc at_point {inst point} {
  global dbu
  $inst setLocation {*}[lmap value $point {expr {round($value * $dbu)}}]
}

# The output budget counts from the mean arrival at the domain's registers, and the output flop sat
# 0.26 to 0.31 ns after it in run final-04 (spi_miso and tap_tdo 0.13 to 0.18 ns short at the slow
# corner). Three buffers on the tree branch move the mean about 0.45 ns later than the output branch.
set branch_delay_count 3
set pad_buffers {}
foreach {port mux flop out} {
  spi_sclk u_core/u_spi_clk_mux/u_mux u_core/u_spi_target/spi_miso_reg spi_miso
  tap_tck  u_core/u_tap_clk_mux/u_mux u_core/u_tap/tap_tdo_reg         tap_tdo} {
  set pin [[pad_of $port] findITerm p2c]
  set net [$pin getNet]
  set clock_edge [core_point $pin]
  lappend pad_buffers {*}[build_chain $net ${port}_pad [list $clock_edge] $root_cell [loads $net]]
  set mux_inst [$block findInst $mux]
  at_point $mux_inst $clock_edge

  set flop_inst [$block findInst $flop]
  set inverter [[[[$flop_inst findITerm CLK] getNet] getFirstOutput] getInst]
  set mux_net [[output_of $mux_inst] getNet]
  set inverter_input [$inverter findITerm A]
  if {[clock_role $inverter] ne "buffer" || [$inverter_input getNet] ne $mux_net} {
    error "$flop is not clocked through an inverter on the output of $mux"
  }
  set output_edge [core_point [[pad_of $out] findITerm c2p]]
  at_point $flop_inst $output_edge
  at_point $inverter $output_edge

  set others [lsearch -all -inline -not -exact [loads $mux_net] $inverter_input]
  lappend pad_buffers $mux_net
  build_chain $mux_net ${port}_tree [lrepeat $branch_delay_count $clock_edge] $root_cell $others
  lappend pad_buffers {*}[build_chain $mux_net ${port}_output [list $clock_edge] $root_cell [list $inverter_input]]

  # The scan path leaves the flop through a buffer, so that its wire does not slow the pad's input
  set q_net [[$flop_inst findITerm Q] getNet]
  set far {}
  foreach load [loads $q_net] {
    set master [[$load getInst] getMaster]
    if {[$master isSequential]} {
      lappend far $load
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      at_point [$load getInst] $output_edge
    }
  }
  if {[llength $far]} { build_chain $q_net ${out}_scan [list $output_edge] $delay_cell $far SIGNAL }
}

# ----------------------------------------------------------------------------
# Pixel output delay
# ----------------------------------------------------------------------------
# Into 10 pF the output pad falls about 0.9 ns sooner than po_clk's pad rises at the fast corner, so a falling
# output would miss hold by up to 0.7 ns. Each pixel output therefore passes a fixed chain of delay cells
# beside its pad: three cells give about 0.9 ns at the fast corner and 2 ns at the slow one, against 8 ns of
# setup slack.
foreach port [get_ports {po_data[*] po_valid po_sot po_eol}] {
  set pin [[pad_of [get_full_name $port]] findITerm c2p]
  set net [$pin getNet]
  set name [$net getName]_delay
  build_chain $net $name [lrepeat $output_delay_count [core_point $pin]] $output_delay_cell [list $pin] SIGNAL
}

# ----------------------------------------------------------------------------
# Level balancing
# ----------------------------------------------------------------------------
# Sinks behind two clock gates set the insertion delay. Shallower loads of the tap and of every gate take
# a delay chain, so that each group arrives with the deepest one instead of a gate level early.
set chains {}
foreach inst [$block getInsts] {
  if {[clock_role $inst] ne "gate"} continue
  set out [output_of $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
  split_levels [$out getNet] [[$out getNet] getName]
}
split_levels $clk_tap clk

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Every net below the tap and the three pads gets its own tree, the trunks excepted. Listing the nets keeps
# the builder from buffering the trunks again.
set clock_roots [list $clk_tap]
foreach port {pi_clk spi_sclk tap_tck} { lappend clock_roots [[[pad_of $port] findITerm p2c] getNet] }
set trunk_names [lmap net [concat $clk_trunk $pixel_trunk $forward_trunk $pad_buffers $pixel_mux_nets] {$net getName}]
set tree_list {}
foreach clock_root $clock_roots {
  foreach net [clock_nets $clock_root] {
    if {[llength [loads $net]] > 1 && [$net getName] ni $trunk_names} { lappend tree_list [$net getName] }
  }
}
set tree_list [lsort -unique $tree_list]
puts "tree nets: [llength $tree_list]"

# Dummy loads would only trim skew that the balancing below already removes, and they load the clock
clock_tree_synthesis -clk_nets [join $tree_list] \
  -root_buf $root_cell -buf_list $tree_cells \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -apply_ndr none -dont_use_dummy_load

# The tree builder clones a non-sink load of a listed net whose sinks lie far apart, such as the head of a
# delay chain, and can leave the clone's input open: on one run two clones cut the clock of two SRAMs and six
# registers without an error. Each clone's loads go back to the cell it was copied from, and the clone goes.
proc merge_clones {} {
  set block [ord::get_db_block]
  set merged 0
  foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original_name]} continue
    set original [$block findInst $original_name]
    if {$original eq "NULL" || [[$original getMaster] getName] ne [[$inst getMaster] getName]} {
      error "clone [$inst getName] has no original of its cell"
    }
    set clone_out [output_of $inst]
    set target [[output_of $original] getNet]
    set clone_net [$clone_out getNet]
    if {$clone_net ne "NULL"} {
      foreach load [loads $clone_net] {
        $load disconnect
        $load connect $target
      }
    }
    odb::dbInst_destroy $inst
    if {$clone_net ne "NULL" && ![llength [$clone_net getITerms]] && ![llength [$clone_net getBTerms]]} { odb::dbNet_destroy $clone_net }
    incr merged
  }
  puts "tree builder clones merged back: $merged"
}
merge_clones
check_inputs

# In a compact tree the builder puts up to 16 leaf buffers on the root, twice the Liberty fanout limit.
# Where sinks are sparse it also hangs a few registers on upper nets, up to 2 mm from their driver,
# which gives them a slow clock edge.
# A net below a clock mux is reached from the functional and from the test clock's root, and is taken once.
set split 0
set local 0
set visited [dict create]
foreach clock_root $clock_roots {
  foreach net [clock_nets $clock_root] {
    if {[$net getName] in $trunk_names || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    incr split [limit_fanout $net $cluster_size $root_cell]
    incr local [shorten_leaves $net $sink_reach $root_cell]
  }
}
puts "nets split for fanout: $split, local buffers for distant sinks: $local"

create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net [concat $clk_trunk $pixel_trunk $forward_trunk] { assign_ndr -ndr clock_trunk -net [$net getName] }

# ----------------------------------------------------------------------------
# Balancing on the measured tree
# ----------------------------------------------------------------------------
# Chains first bring each level to its reference. Subtrees of different size below the gates of one level
# still differ by up to 0.6 ns, so early gates are trimmed next, and the chains are sized once more for
# the references that the trimming moved.
estimate_parasitics -placement
set stage [size_chains]
trim_gates $clk_tap $stage
trim_gates $pixel_net $stage
size_chains

# ----------------------------------------------------------------------------
# Pixel port registers
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the port registers, which must lie within 0.517 ns of
# it. The output registers sit at the east end of the pixel tree and arrived 0.64 ns early in run
# final-04, so each register more than a tenth of that limit early gets delay cells at its clock pin.
# The registers that the timer finds on the pixel ports' own paths, one port at a time
proc port_register_pins {} {
  set names {}
  foreach port [get_ports {pi_data[*] pi_valid pi_sot pi_eol}] {
    foreach end [sta::find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      if {[file tail $pin] eq "D"} { lappend names [file dirname $pin] }
    }
  }
  foreach port [get_ports {po_data[*] po_valid po_sot po_eol}] {
    foreach end [sta::find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      lappend names [file dirname [get_full_name [get_property $end startpoint]]]
    }
  }
  set iterms {}
  foreach name [lsort -unique $names] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    foreach clock_pin {CLK GATE_N} {
      set iterm [$inst findITerm $clock_pin]
      if {$iterm ne "NULL"} { lappend iterms $iterm }
    }
  }
  return $iterms
}

proc balance_port_registers {stage round} {
  global delay_cell
  set iterms [port_register_pins]
  set arrivals [lmap iterm $iterms {active_arrival $iterm}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set delayed 0
  foreach iterm $iterms arrival $arrivals {
    set count [expr {int(round(($mean - $arrival) / $stage))}]
    if {$mean - $arrival < 0.05 || $count < 1} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    build_chain [$iterm getNet] [$inst getName]_clock_delay_$round [lrepeat $count [list [to_um $x] [to_um $y]]] $delay_cell [list $iterm]
    incr delayed
  }
  puts [format "port registers: %d, mean %.3f ns, %.3f to %.3f ns, %d delayed" [llength $iterms] $mean \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $delayed]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------
# The read path leaves under 2 ns after the macro's clock-to-output, so a macro clock must not arrive
# after its capture flops. In the balanced tree the macros were the latest sinks of all (up to 5.1 ns at
# the slow corner, against 4.4 to 4.8 ns for their capture flops). Each macro's clock pins are moved to
# a buffer of their own, driven from the latest point of their branch that still lets the macro arrive
# a margin before the mean of its capture flops.
set macro_margin    0.15
set macro_buffer_ns 0.2

proc capture_flops {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [loads [$iterm getNet]] {
      if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} { lappend found [[$load getInst] findITerm CLK] }
    }
  }
  return $found
}

# Nets from the macro's clock pin up through buffers to the clock gate's output, each with its arrival
proc branch_points {iterm {edge rise}} {
  set points {}
  set net [$iterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend points [list $net [edge_arrival [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] $edge]]
    if {[clock_role $inst] ne "buffer" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $points
}

proc early_macro_clocks {margin buffer_delay stage} {
  global root_cell delay_cell
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set clock_pin [$macro findITerm A_CLK]
    set capture [latency_range [capture_flops $macro]]
    set before [lindex [latency_range [list $clock_pin]] 0]
    if {![llength $capture] || $before eq ""} { error "macro [$macro getName]: clock or capture flops not timed" }
    set target [expr {[lindex $capture 2] - $margin}]
    if {$before <= $target} continue
    # The wire from a branch point to the macro adds to the buffer's own delay, so the buffer moves up the
    # branch until the macro arrives in time or the gate's output is reached
    set points {}
    foreach point [branch_points $clock_pin] {
      lassign $point net arrival
      if {$arrival + $buffer_delay <= $target && [llength [loads $net]] < 8} { lappend points $net }
    }
    if {![llength $points]} { puts "macro [$macro getName]: no branch point early enough"; continue }
    set pins [list $clock_pin [$macro findITerm A_BIST_CLK]]
    lassign [core_point $clock_pin] x y
    build_chain [lindex $points 0] [$macro getName]_clock [list [list $x $y]] $root_cell $pins
    set buffer_input [[[[$clock_pin getNet] getFirstOutput] getInst] findITerm A]
    estimate_parasitics -placement
    set after [lindex [latency_range [list $clock_pin]] 0]
    foreach net [lrange $points 1 end] {
      if {$after <= $target} break
      $buffer_input disconnect
      $buffer_input connect $net
      estimate_parasitics -placement
      set after [lindex [latency_range [list $clock_pin]] 0]
    }

    # A step up the branch can overshoot by a whole subtree, so delay cells take the macro back to its target
    set count [expr {int(($target - $after) / $stage)}]
    if {$count > 0} {
      build_chain [$buffer_input getNet] [$macro getName]_clock_delay [lrepeat $count [list $x $y]] $delay_cell [list $buffer_input]
      estimate_parasitics -placement
      set after [lindex [latency_range [list $clock_pin]] 0]
    }
    puts [format "macro %-70s capture mean %.3f, clock %.3f -> %.3f ns" [$macro getName] [lindex $capture 2] $before $after]
  }
}
early_macro_clocks $macro_margin $macro_buffer_ns $stage

# ----------------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------------
# Delay cells only bring early port registers to the mean. A late one takes its clock from an earlier
# point of its own branch through a buffer beside it: in run final-07 the latch at the head of scan chain
# 13, on the west edge, hung on a local buffer 0.52 ns behind its leaf net and arrived 0.78 ns after the
# mean of the pi_clk port registers at sign-off (at most 0.517). Each register more than a tenth of that
# limit late moves up its branch as far as it must, and delay cells take it back to the mean. This has
# not met the limit: in run final-09 the latch at the head of chain 14 read 0.02 ns late here and
# 0.716 ns late at sign-off. Run final-10 put the buffer at the branch point's driver and aimed 0.15 ns
# early; the latch at the head of chain 13 was still 0.655 ns late, and the moved buffers' long wires
# broke the clock slew limit at typical (348.5 ps at u_pixel_in/data_q[12]_reg), so this form is kept.
set late_margin 0.05

proc advance_late_registers {buffer_delay stage} {
  global root_cell delay_cell late_margin
  set iterms [port_register_pins]
  set arrivals [lmap iterm $iterms {active_arrival $iterm}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set moved 0
  foreach iterm $iterms arrival $arrivals {
    if {$arrival - $mean < $late_margin} continue
    set inst [$iterm getInst]
    set points {}
    foreach point [branch_points $iterm [sink_edge $iterm]] {
      lassign $point net point_arrival
      if {$point_arrival + $buffer_delay <= $mean && [llength [loads $net]] < 8} { lappend points $net }
    }
    # A register that its branch cannot bring earlier stays where it is, and is reported
    if {![llength $points]} {
      puts [format "late port register %s: %.3f ns, mean %.3f ns, no branch point early enough" [$inst getName] $arrival $mean]
      continue
    }
    lassign [$inst getLocation] x y
    set point [list [to_um $x] [to_um $y]]
    set name [$inst getName]_clock_early
    build_chain [lindex $points 0] $name [list $point] $root_cell [list $iterm]
    set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    estimate_parasitics -placement
    set after [active_arrival $iterm]
    foreach net [lrange $points 1 end] {
      if {$after <= $mean + $late_margin} break
      $buffer_input disconnect
      $buffer_input connect $net
      estimate_parasitics -placement
      set after [active_arrival $iterm]
    }
    set count [expr {int(($mean - $after) / $stage)}]
    if {$count > 0} {
      build_chain [$buffer_input getNet] ${name}_delay [lrepeat $count $point] $delay_cell [list $buffer_input]
      estimate_parasitics -placement
      set after [active_arrival $iterm]
    }
    puts [format "late port register %s: %.3f -> %.3f ns, mean %.3f ns" [$inst getName] $arrival $after $mean]
    incr moved
  }
  puts "late port registers moved: $moved"
}
advance_late_registers $macro_buffer_ns $stage
balance_port_registers $stage 0
balance_port_registers $stage 1

# ----------------------------------------------------------------------------
# Write-back clock
# ----------------------------------------------------------------------------
# The write-back registers capture the clamp prefix's last stage and launch the SRAM write data. On the
# routed, extracted database of run final-07 the prefix path from lane 15 missed setup by 1.43 ns at slow
# after the ECO, with the write-back clock 0.67 ns before the lane clock, while the write-back registers'
# own paths into the macros kept 4.09 ns of setup slack and took hold buffers at the macro pins, whose
# long nets then broke the slew limit. Each write-back gate's clock therefore passes delay cells until it
# arrives a set time later than before, measured here at slow: the macro write paths keep about 2.7 ns of
# setup slack and gain the same time of hold. Run final-08 sized the chain by the balancing's stage figure
# and reached 0.53 ns of the 1.2 aimed at, so the chain grows one cell at a time against the measurement.
# In shift mode every register counts as a port register of clk, within 1.5 ns of their mean: with
# 1.4 ns here the write-back registers arrived 1.859 ns after the mean at slow in run final-09, and with
# 1.0 ns 1.5001 ns after it in run final-10, so the delay is 0.9 ns (not yet run).
set writeback_delay_ns 0.9
foreach name {u_core/u_pass_engine/u_writeback/u_even_gate/u_gate u_core/u_pass_engine/u_writeback/u_odd_gate/u_gate} {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "no write-back gate $name" }
  set pin [$gate findITerm CLK]
  set before [get_property [sink_pin $pin] arrival_max_rise]
  lassign [$gate getLocation] x y
  set buffers [build_chain [$pin getNet] [$gate getName]_late [list [list [to_um $x] [to_um $y]]] $delay_cell [list $pin]]
  set first [[[lindex $buffers 0] getFirstOutput] getInst]
  set cells [list $first]
  estimate_parasitics -placement
  set after [get_property [sink_pin $pin] arrival_max_rise]
  while {$after - $before < $writeback_delay_ns} {
    if {[llength $cells] >= 24} { error "write-back gate $name: 24 delay cells give only [expr {$after - $before}] ns" }
    set cells [extend_chain $cells [$gate getName]_late_more]
    estimate_parasitics -placement
    set after [get_property [sink_pin $pin] arrival_max_rise]
  }
  puts [format "write-back gate %s: %d delay cells, clock %.3f -> %.3f ns" $name [llength $cells] $before $after]
}

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival once the tree exists, so the constraints are read again
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup read 1.12 ns worse on the global route than after the tree in run final-05 (-0.05 to -1.17 ns),
# where this repair had no margin and nothing later repaired setup before the routed database. The margin
# takes the drivers of the long nets to their routed load here, while cells can still move.
repair_timing -setup -setup_margin 0.6 -repair_tns 100 -skip_gate_cloning

# With both corners in one session the forwarded clock's latency mixes them, which shows the pixel outputs
# 5 ns short of hold. Their hold is set by the delay chains above and is judged one corner at a time instead.
set_false_path -hold -to [get_ports {po_data[*] po_valid po_sot po_eol}]
repair_timing -hold -hold_margin $hold_margin -skip_gate_cloning
detailed_placement
check_placement -verbose
global_connect

check_inputs
save_stage clock

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
