# ============================================================================
# check_constraints.tcl : one mode's constraints read clean and cover all
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode     $::env(FLOW_MODE)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/constraints/$mode.sdc"}]
set failures 0

set_thread_count $threads
read_views {slow}
read_db $database

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
# Any warning while the file is read is a name that matches nothing or a command that did nothing
set read_failed [catch {tee -quiet -variable messages "read_sdc $sdc"} reason]
set problems [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
if {$read_failed} { lappend problems $reason }
foreach line $problems { puts "  $line" }
puts [format "check sdc %-6s %4d problems reading %s" $mode [llength $problems] [file tail $sdc]]
if {[llength $problems]} { incr failures }

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# A port that is itself the source of a clock is the reference of its budgets, not an endpoint.
# Scan data pins that no net reaches wait for the chains to be stitched and carry no path yet.
# The timer also lists endpoints reached only from an unclocked input; those held by a maximum delay are bounded.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[get_ports -quiet $name] ne ""} { lappend clock_ports $name }
  }
}

# Ports without a delay are left out: the asynchronous ones carry a bound, and unused clock inputs carry nothing
tee -quiet -variable setup_report {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set open_scan 0
set bounded 0
set uncovered {}
set heading ""
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "*unconstrained endpoints*" $heading]} {
    if {$name in $clock_ports} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[string match */SCD $name] && $pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr open_scan
      continue
    }
    if {$pin ne "" && [llength [find_timing_paths -to $pin]]} {
      incr bounded
      continue
    }
  }
  lappend uncovered "$heading: $name"
}
foreach item $uncovered { puts "  $item" }
puts [format "check setup %-4s %4d unconstrained or unclocked items, %d open scan inputs, %d bounded by a maximum delay only" \
  $mode [llength $uncovered] $open_scan $bounded]
if {[llength $uncovered]} { incr failures }

# ----------------------------------------------------------------------------
# SPI chip select
# ----------------------------------------------------------------------------
# The frame logic leaves reset when spi_cs_n falls, so every reset pin that the pad reaches is checked for
# recovery against spi_sclk in the functional modes; a bound alone would tie the release to no edge.
if {$mode in {func bist}} {
  set chip_select [get_ports spi_cs_n]
  set release_pins {}
  foreach pin [get_pins -quiet -hierarchical u_core/u_spi_target/*/RESET_B] {
    if {[llength [find_timing_paths -from $chip_select -to $pin]]} { lappend release_pins $pin }
  }
  set untimed {}
  foreach pin $release_pins {
    sta::redirect_string_begin
    report_checks -from $chip_select -to $pin
    set release_path [sta::redirect_string_end]
    if {![regexp {recovery check against (rising|falling)-edge clock spi_sclk} $release_path]} {
      lappend untimed [get_full_name $pin]
    }
  }
  foreach pin_name $untimed { puts "  not timed as recovery against spi_sclk: $pin_name" }
  puts [format "check spi   %-4s %4d of %d frame reset pins not timed against spi_sclk" \
    $mode [llength $untimed] [llength $release_pins]]
  if {[llength $release_pins] == 0 || [llength $untimed]} { incr failures }
}

if {$failures} { exit 1 }
