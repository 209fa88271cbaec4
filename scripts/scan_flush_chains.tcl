# ============================================================================
# scan_flush_chains.tcl : chain list to scan flush testbench views
# ============================================================================

lassign $argv netlist_file chains_file kit out
set out [file normalize $out]
set top         dumai_mpe
set chain_count 16
set clock_to_q  1.0

# Only the first few disagreements are printed, since a wrong netlist gives thousands
set problems 0
proc problem {text} {
  global problems
  incr problems
  if {$problems <= 20} { puts "scan_flush: $text" }
}

# A list that cannot be simulated ends the run with status 1, a disagreement with status 3
proc fatal {text} {
  puts "scan_flush: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
if {![file readable $chains_file]} { fatal "no chain list at $chains_file" }

set file [open $chains_file r]
set line_number 0
set chains {}
set seen_names [dict create]
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    chain {
      if {[llength $fields] != 6} { fatal "$chains_file:$line_number: malformed chain line" }
      lassign $fields - index scan_in scan_out flops lockups
      if {![string is integer -strict $index] || ![string is integer -strict $flops] ||
          ![string is integer -strict $lockups]} {
        fatal "$chains_file:$line_number: malformed chain line"
      }
      if {[dict exists $chains $index]} { fatal "$chains_file:$line_number: chain $index listed twice" }
      if {![regexp {^pi_data\[(\d+)\]$} $scan_in - in_bit] || $in_bit >= $chain_count} {
        fatal "$chains_file:$line_number: chain $index enters at $scan_in, not at a pi_data pad"
      }
      if {![regexp {^po_data\[(\d+)\]$} $scan_out - out_bit] || $out_bit >= $chain_count} {
        fatal "$chains_file:$line_number: chain $index leaves at $scan_out, not at a po_data pad"
      }
      dict set chains $index [dict create in $in_bit out $out_bit flops $flops lockups $lockups elements {}]
    }
    element {
      if {[llength $fields] != 5} { fatal "$chains_file:$line_number: malformed element line" }
      lassign $fields - index position name kind
      if {![dict exists $chains $index]} { fatal "$chains_file:$line_number: element of unlisted chain $index" }
      if {$kind ni {flop lockup}} { fatal "$chains_file:$line_number: element kind $kind" }
      # The database escapes the brackets inside a name, the netlist does not
      set name [string map {\\ {}} $name]
      if {[dict exists $seen_names $name]} { problem "$name is in chain [dict get $seen_names $name] and chain $index" }
      dict set seen_names $name $index
      set elements [dict get $chains $index elements]
      if {$position != [llength $elements]} { fatal "$chains_file:$line_number: chain $index position $position out of order" }
      dict set chains $index elements [linsert $elements end [list $name $kind]]
    }
    default { fatal "$chains_file:$line_number: unknown line" }
  }
}
close $file

if {[dict size $chains] != $chain_count} { fatal "[dict size $chains] chains listed, $chain_count expected" }
set used_in  {}
set used_out {}
for {set index 0} {$index < $chain_count} {incr index} {
  if {![dict exists $chains $index]} { fatal "chain $index is not listed" }
  set chain [dict get $chains $index]
  if {[dict get $chain in] in $used_in}   { fatal "two chains enter at pi_data\[[dict get $chain in]\]" }
  if {[dict get $chain out] in $used_out} { fatal "two chains leave at po_data\[[dict get $chain out]\]" }
  lappend used_in  [dict get $chain in]
  lappend used_out [dict get $chain out]

  # A lockup holds data for the flop after it, at the head of a chain as well as between clock roots
  set flops 0
  set lockups 0
  set previous_kind ""
  foreach element [dict get $chain elements] {
    if {[lindex $element 1] eq "flop"} { incr flops } else { incr lockups }
    if {$previous_kind eq "lockup" && [lindex $element 1] eq "lockup"} { fatal "chain $index has two lockups in a row" }
    set previous_kind [lindex $element 1]
  }
  if {$previous_kind eq "lockup"} { fatal "chain $index ends in a lockup" }
  if {$flops != [dict get $chain flops] || $lockups != [dict get $chain lockups]} {
    fatal "chain $index lists $flops flops and $lockups lockups as elements, its header [dict get $chain flops] and [dict get $chain lockups]"
  }
  if {$flops == 0} { fatal "chain $index has no flop" }
}

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------
set cell_files [list \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v]

set cell_ports [dict create]
foreach cell_file $cell_files {
  set file [open $cell_file r]
  set text [read $file]
  close $file
  foreach {- cell ports} [regexp -all -inline {\mmodule\s+(\w+)\s*\(([^)]*)\)} $text] {
    dict set cell_ports $cell [regexp -all -inline {\w+} $ports]
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Flat and hierarchical netlists are both walked from the top, and every
# instance is known by its path with / between levels, as in the database.
if {![file readable $netlist_file]} { fatal "no netlist at $netlist_file" }

set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor}
set identifier {(\\\S+|[A-Za-z_][\w$]*)}
set modules [dict create]
set module ""
set file [open $netlist_file r]
while {[gets $file line] >= 0} {
  if {[regexp "^\\s*module\\s+$identifier" $line - name]} {
    set module [string trimleft $name \\]
    dict set modules $module {}
    continue
  }
  if {$module eq ""} continue
  if {[regexp {^\s*endmodule} $line]} {
    set module ""
    continue
  }
  if {[regexp "^\\s*$identifier\\s+$identifier\\s*\\(" $line - type name] && $type ni $keywords} {
    dict lappend modules $module [list [string trimleft $type \\] [string trimleft $name \\]]
  }
}
close $file
if {![dict exists $modules $top]} { fatal "no module $top in $netlist_file" }

# Bond pads are layout only, and the testbench gives them an empty model
set layout_cells {mpe_bondpad}
set cells [dict create]
proc walk {module path} {
  global modules cells cell_ports layout_cells
  foreach instance [dict get $modules $module] {
    lassign $instance type name
    if {[dict exists $modules $type]} {
      walk $type [linsert $path end $name]
    } elseif {[dict exists $cell_ports $type]} {
      dict set cells [linsert $path end $name] $type
    } elseif {$type ni $layout_cells} {
      problem "instance $name has no model ($type)"
    }
  }
}
walk $top {}

# A level that is no plain identifier is escaped, and the escape ends at a space
proc reference {path} {
  set parts {}
  foreach part $path {
    if {[regexp {^[A-Za-z_][\w$]*$} $part]} { lappend parts $part } else { lappend parts "\\$part " }
  }
  return "dut.[join $parts .]"
}

set by_name [dict create]
set netlist_scan_flops 0
dict for {path type} $cells {
  dict set by_name [join $path /] $path
  if {[string match sg13g2_sdf* $type]} { incr netlist_scan_flops }
}

# ----------------------------------------------------------------------------
# Chains against the netlist
# ----------------------------------------------------------------------------
set listed_flops 0
set longest 0
set probes {}
dict for {index chain} $chains {
  incr listed_flops [dict get $chain flops]
  set longest [expr {max($longest, [dict get $chain flops])}]
  set depth 0
  set position 0
  foreach element [dict get $chain elements] {
    lassign $element name kind
    if {$kind eq "flop"} { incr depth }
    if {![dict exists $by_name $name]} {
      problem "chain $index position $position: $name is not in the netlist"
    } else {
      set path [dict get $by_name $name]
      set type [dict get $cells $path]
      if {$kind eq "flop" && ![string match sg13g2_sdf* $type]} {
        problem "chain $index position $position: $name is a $type, not a scan flop"
      } elseif {$kind eq "lockup" && ![regexp {^sg13g2_dl[hl]} $type]} {
        problem "chain $index position $position: $name is a $type, not a latch"
      } else {
        lappend probes [list $index $position $depth [reference $path] $name]
      }
    }
    incr position
  }
}
if {$netlist_scan_flops != $listed_flops} {
  problem "the netlist has $netlist_scan_flops scan flops, the chains $listed_flops"
}

# ----------------------------------------------------------------------------
# Clock-to-output delays
# ----------------------------------------------------------------------------
# The kit's cell models have zero delays, so Icarus can update a flop before
# a flop behind more clock buffers samples it, and a lockup latch that opens
# on the falling edge races the falling-edge flop behind it. Every flop and
# latch gets a small delay to its output, while buffers and gates stay at zero.
file mkdir $out/delays
set annotations {}
dict for {path type} $cells {
  if {![regexp {^sg13g2_(s?df|dl[hl])} $type]} continue
  set delay_file $out/delays/$type.sdf
  if {![file exists $delay_file]} {
    if {[string match sg13g2_dl* $type]} {
      set arcs {GATE Q GATE_N Q D Q}
    } else {
      set arcs {CLK Q CLK Q_N}
    }
    set paths ""
    foreach {from to} $arcs {
      if {$from in [dict get $cell_ports $type] && $to in [dict get $cell_ports $type]} {
        append paths "      (IOPATH $from $to ($clock_to_q) ($clock_to_q))\n"
      }
    }
    set file [open $delay_file w]
    puts $file "(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (TIMESCALE 1ns)"
    puts $file "  (CELL (CELLTYPE \"$type\") (INSTANCE)\n    (DELAY (ABSOLUTE\n$paths    )))"
    puts $file ")"
    close $file
  }
  lappend annotations "    \$sdf_annotate(\"$delay_file\", [reference $path]);"
}

# ----------------------------------------------------------------------------
# Testbench include
# ----------------------------------------------------------------------------
set file [open $out/scan_flush_chains.svh w]
puts $file "localparam integer CHAINS  = $chain_count;"
puts $file "localparam integer LONGEST = $longest;"
puts $file ""
foreach {name key} {chain_in in chain_out out chain_flops flops} {
  puts $file "function integer ${name}(input integer chain);"
  puts $file "  case (chain)"
  dict for {index chain} $chains { puts $file "    $index: $name = [dict get $chain $key];" }
  puts $file "    default: $name = -1;"
  puts $file "  endcase"
  puts $file "endfunction"
  puts $file ""
}
puts $file "task annotate_delays;"
puts $file "  begin"
puts $file [join $annotations \n]
puts $file "  end"
puts $file "endtask"
puts $file ""
puts $file "task probe_elements(input integer cycle);"
puts $file "  begin"
foreach probe $probes {
  lassign $probe index position depth reference name
  puts $file "    probe($index, $position, $depth, $reference.Q, cycle, \"$name\");"
}
puts $file "  end"
puts $file "endtask"
close $file

puts "scan_flush: [dict size $chains] chains, $listed_flops flops listed, longest $longest,\
      [llength $probes] elements probed, [llength $annotations] flop and latch delays, $problems disagreements"
exit [expr {$problems ? 3 : 0}]
