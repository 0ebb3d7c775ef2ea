#!/bin/bash
# Scan shift through every chain of the routed netlists, run in Poppy
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: tools/check_scan_shift.sh [--partition] [--broken]"
level=top
broken=0
while [ $# -gt 0 ]; do
  case "$1" in
    --partition) level=partition; shift ;;
    --broken) broken=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

partition_netlist=${SCAN_PARTITION_NETLIST:-build/eq_partition/final.v}
top_netlist=${SCAN_TOP_NETLIST:-build/rewa_eq/final.v}
partition_map=${SCAN_PARTITION_MAP:-build/eq_partition/chain_map.json}
top_map=${SCAN_TOP_MAP:-build/rewa_eq/chain_map.json}
broken_chain=${SCAN_BROKEN_CHAIN:-0}
timeout_s=${SCAN_TIMEOUT:-3600}
threads=${SCAN_THREADS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

name=$level
[ "$broken" = 1 ] && name=${level}_broken
out=${SCAN_OUT:-build/checks/scan_shift}/$name
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "scan shift: FAIL: $*" | tee -a "$out/result.txt" >&2
  exit 1
}

command -v "${SIM_EXE:-poppy}" > /dev/null || fail "no simulator ${SIM_EXE:-poppy}"
for file in "$partition_netlist" "$partition_map" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -f "$file" ] || fail "no $file"
done
if [ "$level" = top ]; then
  for file in "$top_netlist" "$top_map"; do
    [ -f "$file" ] || fail "no $file"
  done
fi

# Netlists, with one chain cut short in a copy for --broken
netlists=$partition_netlist
if [ "$level" = top ]; then
  netlists="$partition_netlist $top_netlist"
fi
if [ "$broken" = 1 ]; then
  if [ "$level" = top ]; then
    python3 checks/scan_shift/break_chain.py --netlist "$top_netlist" --map "$top_map" \
      --chain "$broken_chain" --output "$out/broken_top.v" | tee "$out/broken.txt" || fail "no broken copy"
    netlists="$partition_netlist $out/broken_top.v"
  else
    python3 checks/scan_shift/break_chain.py --netlist "$partition_netlist" --map "$partition_map" \
      --chain "$broken_chain" --output "$out/broken_partition.v" | tee "$out/broken.txt" || fail "no broken copy"
    netlists="$out/broken_partition.v"
  fi
fi

# Bench and cell models
if [ "$level" = top ]; then
  python3 checks/scan_shift/make_bench.py --level top --partition-map "$partition_map" \
    --top-map "$top_map" --netlist "$top_netlist" --output "$out" || fail "no bench"
else
  python3 checks/scan_shift/make_bench.py --level partition --partition-map "$partition_map" \
    --netlist "$partition_netlist" --output "$out" || fail "no bench"
fi
python3 checks/gate_sim/cell_aliases.py --kit "$kit" --output "$out/cell_aliases.v" $netlists \
  || fail "no cell models"
chains=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);$/\1/p' "$out/scan_chains.svh")

{
  ls "$kit"/asap7sc7p5t_*_RVT_*.v
  echo "$out/cell_aliases.v"
  ls rtl/models/*.sv
  printf '%s\n' $netlists
  echo checks/scan_shift/scan_shift_tb.sv
} > "$out/files.f"

free -g > "$out/memory_before.txt"
set +e
timeout "$timeout_s" /usr/bin/time -f "simulator: %e s wall, %M kB peak" \
  "${SIM_EXE:-poppy}" sim -f "$out/files.f" "+incdir+$out" --top scan_shift_tb --timescale 1ns/1ps \
  -nospecify --threads "$threads" --build-threads "$threads" > "$out/sim.log" 2>&1
status=$?
set -e
grep -E '^(SCAN|ERROR|simulator:)' "$out/sim.log" | tail -n 4 | cut -c1-200 || true

if [ "$status" = 124 ]; then
  fail "the simulator ran past $timeout_s s"
fi
passed=$(grep -c '^SCAN CHAIN .*: PASS$' "$out/sim.log" || true)
if [ "$status" != 0 ] || ! grep -q "^SCAN SHIFT PASS: $chains chains" "$out/sim.log" || [ "$passed" != "$chains" ]; then
  fail "$level, $passed of $chains chains pass, simulator exit $status (see $out/sim.log)"
fi
echo "scan shift: PASS: $level, $passed of $chains chains" | tee "$out/result.txt"
