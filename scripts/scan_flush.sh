#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh : scan chain flush on a gate-level netlist
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [[ $# -lt 2 ]]; then
  echo "usage: $0 NETLIST CHAINS [BUILD]"
  echo "scan_flush: FAIL, no netlist or chain list given"
  exit 1
fi
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
build=$(realpath -m "${3:-$root/build/dumai_mpe/scan_flush}")
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

for input in "$netlist" "$chains"; do
  if [[ ! -f $input ]]; then
    echo "scan_flush: FAIL, no file at $input"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"
echo "scan_flush: netlist $netlist"
echo "scan_flush: chains  $chains"

# ----------------------------------------------------------------------------
# Chains and delays
# ----------------------------------------------------------------------------
status=0
tclsh "$root/scripts/scan_flush_chains.tcl" "$netlist" "$chains" "$kit" "$build" || status=$?
case $status in
  0) disagreement=0 ;;
  3) disagreement=1 ;;
  *) echo "scan_flush: FAIL, chain list or netlist unusable"
     exit 1 ;;
esac

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# Specify paths are kept so that the flops take their clock-to-output delay.
# FUNCTIONAL selects the SRAM model without timing checks. Icarus reports the
# cells' conditional edge paths as unsupported and skips them.
start=$(date +%s)
if ! iverilog -g2012 -gspecify -DFUNCTIONAL -I "$build" -s scan_flush_tb -o "$build/scan_flush.vvp" \
    "$root/tests/scan_flush_tb.sv" \
    "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/compile.log" 2>&1; then
  grep -v "edge-sensitive path\|Timing checks are not supported" "$build/compile.log" | tail -n 30
  echo "scan_flush: FAIL, compile error, see $build/compile.log"
  exit 1
fi
compiled=$(date +%s)
echo "scan_flush: compiled in $((compiled - start)) s"

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
# The tester may change pi_data anywhere in its 0 to 10 ns input budget, so
# the flush runs once driving early and once late, with the strobe late in
# the cycle both times. Every chain must measure its flop count in both.
sample_ns=40
drive_times="5 40"
declare -A simulation
for drive_ns in $drive_times; do
  vvp -n "$build/scan_flush.vvp" +drive_ns=$drive_ns +sample_ns=$sample_ns \
    > "$build/sim_drive_${drive_ns}ns.log" 2>&1 &
  simulation[$drive_ns]=$!
done

failure=""
for drive_ns in $drive_times; do
  status=0
  wait "${simulation[$drive_ns]}" || status=$?
  log=$build/sim_drive_${drive_ns}ns.log
  grep "^scan_flush:" "$log" | sed "s/^scan_flush: /scan_flush: drive ${drive_ns} ns: /"
  if [[ $status -ne 0 ]]; then
    failure+=", simulation driving at $drive_ns ns exit $status"
  fi
  if ! grep -q "^scan_flush: simulation PASS" "$log"; then
    failure+=", flush driving at $drive_ns ns, see $log"
  fi
done
finished=$(date +%s)
echo "scan_flush: simulated in $((finished - compiled)) s"

if [[ $disagreement -ne 0 ]]; then
  failure+=", chain list and netlist disagree"
fi
if [[ -n $failure ]]; then
  echo "scan_flush: FAIL$failure"
  exit 1
fi
echo "scan_flush: PASS"
