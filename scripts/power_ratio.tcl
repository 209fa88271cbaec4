# ============================================================================
# power_ratio.tcl : core power of one bench run, typical corner
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set run      $::env(POWER_RUN)
set database $::env(POWER_DATABASE)
set spef     $::env(POWER_SPEF)
set activity $::env(POWER_SAIF)

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc fail {message} {
  global run
  puts "power_ratio: FAIL, $run: $message"
  exit 1
}

foreach file [list $database $activity] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
set_thread_count 1
read_views {typ}
read_db $database
read_mode func

if {$spef ne ""} {
  if {![file readable $spef]} { fail "cannot read $spef" }
  read_spef -corner typ $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
set scope $::env(POWER_SCOPE)
read_saif -scope $scope $activity

# The reader reports its matches only as text, so the summary is parsed
set annotation_file [file rootname $activity].annotation.txt
report_activity_annotation > $annotation_file
set annotation [read_file $annotation_file]
set pins_total 0
set pins_annotated 0
foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  incr pins_total $count
  if {$source eq "saif"} { set pins_annotated $count }
}
if {$pins_annotated == 0} { fail "no pin of the database matches scope $scope in $activity" }
set annotated_pct [expr {100.0 * $pins_annotated / $pins_total}]
puts [format "power_ratio: %s annotated_pct %.1f (%d of %d pins)" $run $annotated_pct $pins_annotated $pins_total]
set min_annotated $::env(POWER_MIN_ANNOTATED)
if {$annotated_pct < $min_annotated} {
  fail [format "only %.1f %% of the pins have activity from the run, %s %% needed" $annotated_pct $min_annotated]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Core power is every group but the pads, which draw from the I/O supply
set power_file [file rootname $activity].power.json
report_power -format json -digits 6 > $power_file
set power [read_file $power_file]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set pattern [format {"%s":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $group]
  if {![regexp $pattern $power -> watts($group)]} {
    fail "no $group group in the power report $power_file"
  }
  puts [format "power_ratio: %s %s_mw %.4f" $run [string tolower $group] [expr {1e3 * $watts($group)}]]
}
set core_mw [expr {1e3 * ($watts(Total) - $watts(Pad))}]
if {!($core_mw > 0.0)} { fail "core power is $core_mw mW" }
puts [format "power_ratio: %s core_mw %.4f (%s, typical corner)" $run $core_mw $parasitics]
