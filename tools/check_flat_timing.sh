#!/bin/bash
# Flat timing of the top and its partitions, run in laypnr
set -euo pipefail
cd "$(dirname "$0")/.."

corners="SS FF"
modes="func bist shift"
while [ $# -gt 0 ]; do
  case "$1" in
    --corner) corners=$2; shift 2 ;;
    --mode) modes=$2; shift 2 ;;
    --no-parasitics) export FLAT_NO_PARASITICS=1; shift ;;
    *) echo "usage: tools/check_flat_timing.sh [--corner SS|FF] [--mode func|bist|shift] [--no-parasitics]" >&2; exit 2 ;;
  esac
done

export FLAT_OUT=${FLAT_OUT:-build/checks/flat_timing}
mkdir -p "$FLAT_OUT"

# Every mode and corner runs, and any failure fails the whole
status=0
for corner in $corners; do
  for mode in $modes; do
    log=$FLAT_OUT/${mode}_$corner.log
    summary=$FLAT_OUT/${mode}_$corner.txt
    rm -f "$summary"
    if ! FLAT_CORNER=$corner FLAT_MODE=$mode \
        ${PNR_EXE:-laypnr} -exit -no_init -threads 4 checks/flat_timing.tcl > "$log" 2>&1; then
      status=1
    fi
    if [ -f "$summary" ]; then
      cat "$summary"
    else
      echo "flat timing, mode $mode, corner $corner: FAIL, no summary (see $log)"
    fi
    echo
  done
done
exit $status
