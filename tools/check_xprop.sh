#!/bin/bash
# Four-state reset check of the whole RTL, run in Poppy
set -euo pipefail
cd "$(dirname "$0")/.."

seed=1
without_reset=0
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --without-reset) without_reset=1; shift ;;
    *) echo "usage: tools/check_xprop.sh [--seed N] [--without-reset]" >&2; exit 2 ;;
  esac
done

out=build/checks/xprop
rm -rf "$out"
mkdir -p "$out"

# Kit models of the clock gate and lockup latch, read where they lie
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "xprop: FAIL: no cell models at $cells" >&2
  exit 1
fi

# Sources, packages first
packages="rtl/rewa_pkg.sv rtl/partition/partition_pkg.sv"
sources=$(ls rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv rtl/models/*.sv | grep -v _pkg.sv)
if [ "$without_reset" = 1 ]; then
  broken=$(checks/xprop/remove_reset.sh "$out/broken")
  sources=$(echo "$sources" | sed "s|^rtl/.*/$(basename "$broken")\$|$broken|")
fi
printf '%s\n' $packages $sources "$cells" checks/xprop/xprop_tb.sv > "$out/files.f"

${SIM_EXE:-poppy} sim -f "$out/files.f" --top xprop_tb --seed "$seed" --timescale 1ns/1ps \
  --threads 4 --build-threads 4 2>&1 | tee "$out/sim.log"
