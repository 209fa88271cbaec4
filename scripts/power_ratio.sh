#!/usr/bin/env bash
# ============================================================================
# power_ratio.sh : idle and partial-load power against full load
# ============================================================================
set -euo pipefail

if [[ $# -lt 2 || $# -gt 3 ]]; then
  echo "usage: power_ratio.sh NETLIST DATABASE [SPEF]"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "$1")
database=$(realpath -m "$2")
spef=${3:+$(realpath -m "$3")}
build=$(realpath -m "${POWER_BUILD:-$root/build/dumai_mpe/power}")
threads=${POWER_THREADS:-4}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "power_ratio: FAIL, $*"
  exit 1
}

for file in "$netlist" "$database" ${spef:+"$spef"}; do
  [[ -r $file ]] || fail "cannot read $file"
done
mkdir -p "$build"
start_seconds=$SECONDS

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's UDP-based cell models run far slower under Verilator than plain
# assignments, so the standard cells are modelled from their Liberty
# functions instead. Pads and SRAMs keep the kit's own models.
yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; proc; opt_clean -purge; write_verilog -noattr $build/cells.v" \
  > /dev/null || fail "no cell models, see $build/cells.log"

# ----------------------------------------------------------------------------
# Gate-level bench
# ----------------------------------------------------------------------------
# FUNCTIONAL selects the SRAM model without timing checks. The input pad
# model declares its pad pin inout, which Verilator reports as a write to an
# input (ASSIGNIN) although it only reads it.
echo "power_ratio: building the gate-level bench, see $build/build.log"
rm -rf "$build/obj"
if ! (cd "$root" && verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    -DFUNCTIONAL --top-module mpe_tb --Mdir "$build/obj" -o mpe_power -j "$threads" --output-split 20000 \
    -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    rtl/mpe_pkg.sv tb/mpe_pins.sv tb/mpe_tb_pkg.sv tb/mpe_bench.sv tb/mpe_tb.sv tb/mpe_power_window.sv \
    "$netlist" \
    -v "$build/cells.v" \
    -v tb/mpe_power_clock_gates.sv \
    -v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v") \
    > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log" || tail -n 20 "$build/build.log"
  fail "gate-level bench did not build, see $build/build.log"
fi

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
runs=(workload idle partial)

simulate() {
  local run=$1
  (cd "$root" && "$build/obj/mpe_power" "+test=$run" "+power_saif=$build/$run.raw.saif") \
    > "$build/$run.log" 2>&1
}

rm -f "$build"/*.saif
echo "power_ratio: simulating ${runs[*]}, logs in $build"
pids=()
for run in "${runs[@]}"; do
  simulate "$run" &
  pids+=($!)
done
for i in "${!runs[@]}"; do
  wait "${pids[$i]}" || true
done

# A run counts only when the bench passed and the window was captured
for run in "${runs[@]}"; do
  log=$build/$run.log
  grep -q "^BENCH PASS" "$log" || fail "$run: no BENCH PASS in $log"
  ! grep -q "BENCH FAIL" "$log" || fail "$run: BENCH FAIL in $log"
  start_ps=$(awk '$1 == "POWER" && $2 == "window_start_ps" {print $3}' "$log")
  end_ps=$(awk '$1 == "POWER" && $2 == "window_end_ps" {print $3}' "$log")
  [[ -n $start_ps && -n $end_ps ]] || fail "$run: no power window in $log"
  [[ -s $build/$run.raw.saif ]] || fail "$run: no activity file $build/$run.raw.saif"

  # The SAIF writer counts from time 0 and takes the value before the dump
  # as 0. Its durations are moved to the window's start, and the single
  # toggle that it records for a net held at 1 throughout is removed. Only
  # the bench's top instance is kept, since the class scopes beside it have
  # names that the SAIF reader rejects. A flat netlist names its cells with
  # the hierarchy divider inside, so those names are split into nested
  # instances, and its flat wire names, which are no pins, are dropped.
  awk -v start="$start_ps" -v end="$end_ps" '
    $1 ~ /^\(DURATION/ {
      window = $2 - start
      if (window <= 0 || (end - start) - window > 2000) bad = 1
      printf "(DURATION %.0f)\n", window
      next
    }
    $1 == "(INSTANCE" && substr($0, 1, 2) == " (" {
      started = 1
      keep = ($2 == "mpe_tb")
    }
    started && !keep || $0 == ")" { next }
    $1 == "(INSTANCE" && index($2, "/") {
      indent = substr($0, 1, index($0, "(") - 1)
      count = split($2, parts, "/")
      for (i = 1; i <= count; i++) print indent "(INSTANCE " parts[i]
      extra[length(indent)] = count - 1
      next
    }
    $2 == "(T0" {
      if (index($1, "/")) next
      t0 = $3 - start
      toggles = $13 + 0
      if (t0 < 0) bad = 1
      if (toggles == 1 && t0 == 0) toggles = 0
      indent = substr($0, 1, index($0, "(") - 1)
      printf "%s%s (T0 %.0f) (T1 %s (TZ 0) (TX 0) (TB 0) (TC %.0f))\n", indent, $1, t0, $5, toggles
      next
    }
    /^ *\)$/ {
      print
      level = length($0) - 1
      for (i = 0; i < extra[level]; i++) print substr($0, 1, level) ")"
      extra[level] = 0
      next
    }
    { print }
    END {
      print ")"
      exit bad
    }
  ' "$build/$run.raw.saif" > "$build/$run.saif" || fail "$run: SAIF times do not match the window"
  echo "power_ratio: $run window $(( (end_ps - start_ps) / 1000 )) ns from $(( start_ps / 1000 )) ns"
done

# ----------------------------------------------------------------------------
# Power at the typical corner
# ----------------------------------------------------------------------------
scope=${POWER_SCOPE:-mpe_tb/dut}
min_annotated_pct=${POWER_MIN_ANNOTATED:-95}

analyse() {
  local run=$1
  POWER_RUN=$run POWER_DATABASE=$database POWER_SPEF=${spef:-} POWER_SAIF=$build/$run.saif \
    POWER_SCOPE=$scope POWER_MIN_ANNOTATED=$min_annotated_pct \
    openroad -no_init -exit "$root/scripts/power_ratio.tcl" > "$build/$run.power.log" 2>&1
}

echo "power_ratio: analysing power, logs in $build"
pids=()
for run in "${runs[@]}"; do
  analyse "$run" &
  pids+=($!)
done
status=0
for i in "${!runs[@]}"; do
  wait "${pids[$i]}" || status=1
done

declare -A core_mw
for run in "${runs[@]}"; do
  log=$build/$run.power.log
  grep "^power_ratio:" "$log" || true
  value=$(awk '$1 == "power_ratio:" && $2 == "'"$run"'" && $3 == "core_mw" {print $4}' "$log")
  if [[ -z $value ]]; then
    tail -n 20 "$log"
    fail "$run: no power figure, see $log"
  fi
  core_mw[$run]=$value
done
[[ $status -eq 0 ]] || fail "a power session failed, see $build/*.power.log"

# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------
idle_limit_pct=15
partial_limit_pct=30
verdict=$(awk -v full="${core_mw[workload]}" -v idle="${core_mw[idle]}" -v partial="${core_mw[partial]}" \
    -v idle_limit="$idle_limit_pct" -v partial_limit="$partial_limit_pct" 'BEGIN {
  if (full <= 0) { print "FAIL full-load power is not positive"; exit }
  idle_pct = 100 * idle / full
  partial_pct = 100 * partial / full
  printf "power_ratio: idle_pct %.2f limit %d\n", idle_pct, idle_limit
  printf "power_ratio: partial_pct %.2f limit %d\n", partial_pct, partial_limit
  if (idle_pct > idle_limit || partial_pct > partial_limit) print "FAIL a ratio is over its limit"
  else print "PASS"
}')
grep "^power_ratio:" <<< "$verdict" || true
echo "power_ratio: run time $(( SECONDS - start_seconds )) s"
result=$(tail -n 1 <<< "$verdict")
[[ $result == PASS ]] || fail "${result#FAIL }"
echo "power_ratio: PASS"
