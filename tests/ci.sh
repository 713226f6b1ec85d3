#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    tail -n 30 "$out/$name.log"
    echo "ci: $name FAILED (log in $out/$name.log)"
  fi
}

step lock signoff lock
step cases python3 model/gen_cases.py --check
step model python3 model/avu_model.py
step fma_unit tests/fma/run.sh
step revision tests/revision/run.sh
step reset_mask tests/reset_mask/run.sh
step spares tests/spares/run.sh
step xcheck tests/xcheck/run.sh
step sample_in_equivalence tests/formal/sample_in_equivalence/run.sh
step mutant_proofs tests/formal/mutants/run.sh
step avu_function signoff run signoff/avu.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_avu" -j "$threads"
step avu_cluster_function signoff run signoff/avu_cluster.toml --only lock,design,bench,coverage --out "$out/signoff_avu_cluster" -j "$threads"
step avu_cluster_gpl make gpl-avu_cluster THREADS=4
step avu_cluster_place make place-avu_cluster check-cells-avu_cluster check-floorplan-avu_cluster THREADS=4
step avu_cluster_early signoff run signoff/avu_cluster.toml --early build/avu_cluster/4_place.odb --out "$out/early_avu_cluster" -j "$threads"
step avu_synth make views-avu_cluster synth-avu VIEW_STAGE=4_place THREADS=4
step avu_early signoff run signoff/avu.toml --early build/avu/1_synth.v --out "$out/early_avu" -j "$threads"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
