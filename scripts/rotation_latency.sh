#!/bin/bash
# Rotation array latency, from the crossing register to the point register, against a limit.
# Usage: scripts/rotation_latency.sh [LIMIT]   (default 9, the specification's limit)

set -u

limit=${1:-9}
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/rotation_latency
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"

# Icarus with the kit's clock-gate cell and functional SRAM models
iverilog -g2012 -DFUNCTIONAL -o "$build/sim.vvp" -s rotation_latency_tb \
  tests/cases/rotation_latency_tb.sv \
  rtl/spb_rotation.sv rtl/spb_multiplier.sv rtl/spb_clock_gate.sv rtl/spb_sram_1p512x64.sv \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -i error "$build/compile.log" | head -20
  echo "rotation latency: the build failed, see $build/compile.log"
  exit 1
fi

vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1
result=$(grep '^LATENCY' "$build/sim.log")
if [ -z "$result" ]; then
  tail -20 "$build/sim.log"
  echo "rotation latency: the simulation gave no result, see $build/sim.log"
  exit 1
fi
grep -E '^pair |Assertion|assert' "$build/sim.log" | head -20

# LATENCY pairs P found F minimum A maximum B errors E
read -r _ _ pairs _ found _ minimum _ maximum _ errors <<< "$result"

if [ "$found" -ne "$pairs" ] || [ "$errors" -ne 0 ]; then
  echo "rotation latency: $found of $pairs points found, $errors errors (limit $limit)"
  exit 1
fi
if [ "$minimum" -ne "$maximum" ]; then
  echo "rotation latency varies from $minimum to $maximum cycles (limit $limit)"
  exit 1
fi
echo "rotation latency $maximum cycles (limit $limit)"
if [ "$maximum" -gt "$limit" ]; then
  exit 1
fi
