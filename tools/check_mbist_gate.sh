#!/bin/bash
# Memory BIST through the TAP on the routed netlist of the whole design, run in Poppy
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: tools/check_mbist_gate.sh [--fault]"
fault=0
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

partition_netlist=${MBIST_PARTITION_NETLIST:-build/eq_partition/final.v}
top_netlist=${MBIST_TOP_NETLIST:-build/rewa_eq/final.v}
timeout_s=${MBIST_TIMEOUT:-3600}
threads=${MBIST_THREADS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

name=pass
[ "$fault" = 1 ] && name=fault
out=${MBIST_OUT:-build/checks/mbist_gate}/$name
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "mbist gate: FAIL: $*" | tee -a "$out/result.txt" >&2
  exit 1
}

command -v "${SIM_EXE:-poppy}" > /dev/null || fail "no simulator ${SIM_EXE:-poppy}"
for file in "$partition_netlist" "$top_netlist" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -f "$file" ] || fail "no $file"
done

# Macro models, with one stuck bit in the vector store of partition 5 for --fault
models=$(ls rtl/models/*.sv)
plusargs=()
if [ "$fault" = 1 ]; then
  python3 tests/mbist_fault/make_faulty_model.py --macro fakeram7_64x256 --output "$out/fakeram7_64x256.sv" \
    || fail "no faulty model"
  models=$(echo "$models" | sed "s|^rtl/models/fakeram7_64x256.sv\$|$out/fakeram7_64x256.sv|")
  plusargs=(+fault_instance=dut.u_partition_5.u_vector_store.u_ram.u_macro +fault_word=37 +fault_data_bit=201)
fi

python3 checks/gate_sim/cell_aliases.py --kit "$kit" --output "$out/cell_aliases.v" \
  "$partition_netlist" "$top_netlist" || fail "no cell models"

{
  ls "$kit"/asap7sc7p5t_*_RVT_*.v
  echo "$out/cell_aliases.v"
  printf '%s\n' $models
  echo "$partition_netlist"
  echo "$top_netlist"
  echo rtl/rewa_pkg.sv
  echo tb/tap_host.sv
  echo checks/mbist_gate/mbist_gate_tb.sv
} > "$out/files.f"

free -g > "$out/memory_before.txt"
set +e
timeout "$timeout_s" /usr/bin/time -f "simulator: %e s wall, %M kB peak" \
  "${SIM_EXE:-poppy}" sim -f "$out/files.f" --top mbist_gate_tb --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
set -e
grep -E '^(fault:|mbist:|MBIST|ERROR|simulator:)' "$out/sim.log" | head -n 40 | cut -c1-200 || true

if [ "$status" = 124 ]; then
  fail "the simulator ran past $timeout_s s"
fi
if [ "$status" != 0 ] || ! grep -q '^MBIST GATE PASS' "$out/sim.log" || grep -q '^MBIST GATE FAIL' "$out/sim.log"; then
  fail "simulator exit $status (see $out/sim.log)"
fi
echo "mbist gate: PASS: $(sed -n 's/^MBIST GATE PASS: //p' "$out/sim.log")" | tee "$out/result.txt"
