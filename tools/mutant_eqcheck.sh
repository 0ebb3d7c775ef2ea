#!/bin/bash
# Equivalence checker on survivor 2 of the top's mutant draw, in modes replace and settled
# Not run by CI or make signoff; Tools, section Survivor proofs, records its result
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
wall=${WALL:-600}
out=$(realpath -m "${OUT:-build/checks/mutant_eqcheck}")
rm -rf "$out"
mkdir -p "$out/in"

lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs="$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
  $lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"
lib_args=$(for l in $libs; do echo --lib "$l"; done)

# The mutated copy, made as checks/mutant_proofs.toml says for survivor_2
sed "s/          digit\[s\] = 3'(k);/          digit[s] = (s == 0 \&\& k == 6) ? 3'd2 : 3'(k);/" \
  rtl/partition/reciprocal.sv > "$out/mutant.sv"
if cmp -s rtl/partition/reciprocal.sv "$out/mutant.sv"; then
  echo "mutant-eqcheck: FAIL: the mutation was not applied" >&2
  exit 1
fi

gatesyn ref --top reciprocal $lib_args -o "$out/in/ref.v" rtl/partition/reciprocal.sv > "$out/ref.log" 2>&1 ||
  { echo "mutant-eqcheck: FAIL: reference not written" >&2; exit 1; }
gatesyn --top reciprocal $lib_args --threads "$threads" --same-polarity -o "$out/in/mutant.v" \
  "$out/mutant.sv" > "$out/synth.log" 2>&1 ||
  { echo "mutant-eqcheck: FAIL: synthesis of the mutant failed" >&2; exit 1; }

list=$(for l in $libs; do printf "'%s', " "$l"; done | sed 's/, $//')
status=0
for mode in replace settled; do
  cat > "$out/job_$mode.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: reciprocal
verilog_design2_top: reciprocal
liberty_files: [$list]
mode: $mode
golden_x: free
coarse_cells: true
clock: [clock]
threads: $threads
budget_wall_s: $wall
report_json: report_$mode.json
log_file: eqcheck_$mode.log
EOF
  (cd "$out" && /usr/bin/time -f "elapsed %e s" eqcheck --config "job_$mode.yaml" > "run_$mode.log" 2>&1)
  code=$?
  echo "mutant-eqcheck: mode $mode: exit $code; $(grep -h 'Verdict' "$out/run_$mode.log" | tail -1 | sed 's/.*Verdict/Verdict/')"
  [ "$code" = 0 ] || status=1
done
exit $status
