#!/bin/bash
# Scan shift simulation of every chain in a gate netlist (or a database, whose netlist is written first)
# Usage: scripts/scan_shift.sh [NETLIST.v | DATABASE.odb]   (default build/flow/6_final.v)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${1:-build/flow/6_final.v}
build=build/scan
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
export TMPDIR=$root/$build/tmp
mkdir -p "$TMPDIR"

if [ ! -f "$design" ]; then
  echo "scan shift: $design not found"
  exit 1
fi
name=$(basename "$design")
name=${name%.*}

# Chains traced in the netlist, which is written first from a database
netlist=$design
if [ "${design##*.}" = odb ]; then
  netlist=$build/$name.v
fi
report=$build/$name.chains.rpt
rm -f "$report"
SCAN_DESIGN=$design SCAN_NETLIST=$netlist SCAN_REPORT=$report \
  openroad -exit -no_init -threads 1 scripts/scan_chains.tcl > "$build/$name.trace.log" 2>&1
if [ $? -ne 0 ] || ! grep -q '^flops ' "$report" 2>/dev/null; then
  grep -E 'ERROR|Error' "$build/$name.trace.log" | head -5
  echo "scan shift: the chain trace failed, see $build/$name.trace.log"
  exit 1
fi
grep '^scan_chains:' "$build/$name.trace.log"
grep -E 'broken' "$report"

# Chain 16 is on pclk and the others on clk, each with one traced clock.
status=0
chains=$build/$name.chains.txt
: > "$chains"
for chain in $(seq 0 16); do
  expected=clk
  on_pclk=0
  if [ "$chain" -eq 16 ]; then
    expected=pclk
    on_pclk=1
  fi
  read -r _ _ word clock _ length _ invert _ <<< "$(grep "^chain $chain " "$report")"
  if [ "${word:-}" != clock ]; then
    echo "$chain $on_pclk 0 0" >> "$chains"
    status=1
    continue
  fi
  if [ "$clock" != "$expected" ]; then
    echo "scan shift: chain $chain is clocked by $clock, not $expected"
    status=1
  fi
  echo "$chain $on_pclk $length $invert" >> "$chains"
done
read -r _ _ scan_flops _ plain_flops _ chained <<< "$(grep '^flops ' "$report")"
if [ "$plain_flops" != 0 ] || [ "$chained" != "$scan_flops" ]; then
  echo "scan shift: $chained of $scan_flops scan flops on chains, $plain_flops flops without scan"
  status=1
fi

# Cell models
# The kit's flops switch Q in zero time, so in Icarus a flop behind a clock
# gate or a clock buffer samples its neighbour's new value and the chain loses
# a bit. A run-time copy of the models gives every flop and latch output 100 ps.
cells=$build/$name.cells.v
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
if [ "$(grep -c 'buf #(0.1) (Q' "$cells")" -lt 20 ]; then
  echo "scan shift: the flop outputs of the cell models were not delayed"
  exit 1
fi

# Simulation
sram=$kit/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -o "$build/$name.scan.vvp" -s scan_shift_tb \
  tb/scan_shift_tb.sv "$netlist" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$cells" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/$name.compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -i error "$build/$name.compile.log" | head -10
  echo "scan shift: the build failed, see $build/$name.compile.log"
  exit 1
fi

vvp -n "$build/$name.scan.vvp" +chains="$chains" > "$build/$name.scan.log" 2>&1
grep -E '^chain ' "$build/$name.scan.log"
summary=$(grep '^scan shift: 17 chains' "$build/$name.scan.log")
if [ -z "$summary" ]; then
  tail -10 "$build/$name.scan.log"
  echo "scan shift: the simulation gave no result, see $build/$name.scan.log"
  exit 1
fi
echo "$summary"
if ! grep -q '^scan shift: 17 chains, 0 failed' <<< "$summary"; then
  status=1
fi
if [ "$(grep -c -E '^chain +[0-9]+ .* pass' "$build/$name.scan.log")" -ne 17 ]; then
  status=1
fi

if [ $status -ne 0 ]; then
  echo "scan shift FAIL ($design)"
else
  echo "scan shift pass ($design)"
fi
exit $status
