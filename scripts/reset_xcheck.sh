#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh : four-state reset check of the netlist
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/dumai_mpe/xcheck}")
netlist=$(realpath -m "${2:-$root/build/dumai_mpe/synth.v}")
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

if [[ ! -f $netlist ]]; then
  echo "reset_xcheck: FAIL, no netlist at $netlist"
  exit 1
fi
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# The testbench goes first, since its timescale also covers the netlist.
# FUNCTIONAL selects the SRAM model without timing checks. Icarus notes the
# ifnone paths in the cell specify blocks and skips them, as it skips timing.
if ! iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$build/reset_xcheck.vvp" \
    "$root/tests/reset_xcheck_tb.v" \
    "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$build/compile.log" | tail -n 30
  echo "reset_xcheck: FAIL, compile error, see $build/compile.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
status=0
vvp -n "$build/reset_xcheck.vvp" > "$build/sim.log" 2>&1 || status=$?
grep "^reset_xcheck:" "$build/sim.log" || true

if [[ $status -ne 0 ]] || ! grep -q "^reset_xcheck: PASS" "$build/sim.log"; then
  echo "reset_xcheck: FAIL, simulation exit $status, see $build/sim.log"
  exit 1
fi
