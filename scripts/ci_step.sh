#!/bin/bash
# One CI step with its output in a log of its own
set -uo pipefail

usage="usage: scripts/ci_step.sh LOG_DIR NAME [--print] COMMAND..."
if [ $# -lt 3 ]; then
  echo "$usage" >&2
  exit 2
fi
logs=$1
name=$2
shift 2
print=0
if [ "$1" = --print ]; then
  print=1
  shift
fi
if [ $# -eq 0 ]; then
  echo "$usage" >&2
  exit 2
fi

mkdir -p "$logs"
log=$logs/$name.log
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ]; then
  result=PASS
else
  result="FAIL (exit $status)"
fi
printf '%-24s %-16s %6d s\n' "$name" "$result" "$seconds" >> "$logs/summary.txt"

# Steps end side by side, so each report is written in one piece
report="ci step $name: $result after $seconds s, log $log"
if [ $status -ne 0 ]; then
  report+=$'\n'"$(tail -n 60 "$log")"
elif [ $print = 1 ]; then
  report+=$'\n'"$(cat "$log")"
fi
printf '%s\n\n' "$report"
exit $status
