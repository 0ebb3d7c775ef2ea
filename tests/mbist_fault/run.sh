#!/bin/sh
# Memory BIST with one stuck bit in one macro: passes only when MBIST_STATUS shows exactly that
# macro's fail bit. With --no-fault the model is copied unchanged, and the run must fail.
set -eu

cd "$(dirname "$0")/../.."

fault=yes
if [ "${1:-}" = "--no-fault" ]; then
  fault=no
fi

# Vector store of partition 5 (macro 6), so fail bit 9 x 5 + 6
partition=5
macro=6
instance="dut.u_partition_${partition}.u_vector_store.u_ram.u_macro"
fail_bit=$((9 * partition + macro))

build=build/bench/mbist_fault
mkdir -p "$build"

if [ "$fault" = yes ]; then
  python3 tests/mbist_fault/make_faulty_model.py --macro fakeram7_64x256 --output "$build/fakeram7_64x256.sv"
else
  python3 tests/mbist_fault/make_faulty_model.py --macro fakeram7_64x256 --output "$build/fakeram7_64x256.sv" --no-fault
fi

sources="rtl/rewa_pkg.sv $(ls rtl/partition/*_pkg.sv 2>/dev/null || true)"
for file in rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources="$sources $file" ;;
  esac
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rewa_tb -Mdir "$build/obj" \
  $sources rtl/models/fakeram_256x128.sv "$build/fakeram7_64x256.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/ring_host.sv tb/tap_host.sv tb/rewa_tb.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "MBIST FAULT TEST FAIL: the bench did not build"
  exit 1
}

"$build/obj/Vrewa_tb" +test=mbist_fault +fault_bit=$fail_bit +fault_instance=$instance +fault_word=37 \
  +fault_data_bit=201 +period_ns=0.678 > "$build/run.log" 2>&1 || true
cat "$build/run.log"

# The simulator's own report lines after $finish start with "- ".
if [ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/run.log"; then
  echo "MBIST FAULT TEST PASS: fail bit $fail_bit alone for $instance"
  exit 0
fi
echo "MBIST FAULT TEST FAIL"
exit 1
