#!/bin/bash
# Four-state simulation from power-up: no required output may be unknown after the resets
# Usage: scripts/four_state.sh [--rtl DIR] [--netlist NETLIST.v]   (--rtl: an RTL copy in place of rtl/)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=rtl
netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=${2%/}; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    *) echo "four-state: unknown argument $1"; exit 1 ;;
  esac
done
build=build/scan
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
export TMPDIR=$root/$build/tmp
mkdir -p "$TMPDIR"

# Design files
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "four-state: $netlist not found"
    exit 1
  fi
  name=$(basename "$netlist" .v)
  # Flop outputs get 100 ps in a run-time copy of the cell models, because
  # in zero time a flop behind a clock buffer samples its neighbour's new value.
  cells=$build/$name.four_state.cells.v
  sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
  if [ "$(grep -c 'buf #(0.1) (Q' "$cells")" -lt 20 ]; then
    echo "four-state: the flop outputs of the cell models were not delayed"
    exit 1
  fi
  design=("$netlist" "$cells")
else
  name=rtl
  if [ "$rtl" != rtl ]; then
    name=$(basename "$rtl")
  fi
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s|^rtl/|$rtl/|")
  design+=(-l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
fi

iverilog -g2012 -DFUNCTIONAL -o "$build/$name.four_state.vvp" -s four_state_tb \
  tb/four_state_tb.sv "${design[@]}" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/$name.four_state.compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -i error "$build/$name.four_state.compile.log" | head -10
  echo "four-state: the build failed, see $build/$name.four_state.compile.log"
  exit 1
fi

vvp -n "$build/$name.four_state.vvp" > "$build/$name.four_state.log" 2>&1
summary=$(grep '^four-state: ' "$build/$name.four_state.log")
if [ -z "$summary" ]; then
  tail -10 "$build/$name.four_state.log"
  echo "four-state: the simulation gave no result, see $build/$name.four_state.log"
  exit 1
fi
grep -E '^[a-z_]+ +(known|unknown|UNKNOWN)' "$build/$name.four_state.log"
echo "$summary"
if [ "$summary" != "four-state: 0 required outputs unknown" ]; then
  echo "four-state FAIL ($name)"
  exit 1
fi
echo "four-state pass ($name)"
