#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/formal/mutants

if [ $# -gt 0 ]; then
    names=("$@")
else
    names=()
    for sby in "$here"/*/*.sby; do
        names+=("$(basename "$(dirname "$sby")")")
    done
fi
if [ ${#names[@]} -eq 0 ]; then
    echo "FAIL no proof found under $here" >&2
    exit 1
fi

mkdir -p "$out"
failed=0
for name in "${names[@]}"; do
    work=$out/$name
    start=$SECONDS
    (cd "$here/$name" && sby -f -d "$work" "$name.sby") > "$out/$name.log" 2>&1

    # a proof passes only on sby's own PASS, never on a missing or partial status
    status=$(cut -d' ' -f1 "$work/status" 2>/dev/null || true)
    echo "$name ${status:-ERROR} ($((SECONDS - start)) s, log in $out/$name.log)"
    if [ "$status" != "PASS" ]; then
        failed=$((failed + 1))
    fi
done

echo "${#names[@]} proofs, $failed not passed"
[ "$failed" -eq 0 ]
