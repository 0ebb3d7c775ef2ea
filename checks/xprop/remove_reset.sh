#!/bin/bash
# Copy of the channel ingress whose credit counters lose their reset
set -euo pipefail
cd "$(dirname "$0")/../.."

source=rtl/top/channel_ingress.sv
folder=$1
copy=$folder/$(basename "$source")
mkdir -p "$folder"

# The counters then start unknown and ch_ready with them, which the check
# must report.
sed 's/if (!core_rst_n || bist_hold) begin/if (bist_hold) begin/' "$source" > "$copy"
if cmp -s "$source" "$copy"; then
  echo "remove_reset: the credit counters' reset was not found in $source" >&2
  exit 1
fi
echo "$copy"
