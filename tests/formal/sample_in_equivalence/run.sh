#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/formal/sample_in_equivalence
mkdir -p "$build"
cd "$here"

# negative variant
# accept takes the select ahead of copy_start, which the previous version never did
python3 - "$root/rtl/avu_sample_in.sv" "$build/avu_sample_in_accept_first.sv" <<'PY'
import sys

source, target = sys.argv[1:3]
text = open(source).read()
before = "    if (copy_start) begin\n      select_onehot <="
after = "    if (copy_start & ~accept) begin\n      select_onehot <="
if text.count(before) != 1:
    sys.exit(f"FAIL the select load was not found once in {source}")
open(target, "w").write(text.replace(before, after))
PY

# sby runs the base case and the induction side by side, so each task takes two threads
run_task() {
    local task=$1
    local status=0
    rm -f "$build/$task/status"
    timeout -k 30 960 sby -f -d "$build/$task" sample_in_equivalence.sby "$task" > "$build/$task.log" 2>&1 || status=$?
    grep -E 'summary:|DONE' "$build/$task.log" | sed 's/^SBY [0-9:]* \[[^]]*\] //' || true
    if [ ! -s "$build/$task/status" ]; then
        echo "FAIL $task ended without a status (sby exit $status, log in $build/$task.log)"
        return 1
    fi
    read -r result _ < "$build/$task/status"
    echo "$task: $result (sby exit $status)"
    task_result=$result
    task_exit=$status
}

failed=0

task_result=none
task_exit=1
run_task proof || failed=1
if [ "$task_result" = PASS ] && [ "$task_exit" -eq 0 ] && grep -q 'successful proof by k-induction' "$build/proof.log"; then
    echo "proof: outputs equal in every cycle after reset, by k-induction"
else
    echo "FAIL proof: expected PASS by k-induction, got $task_result"
    failed=1
fi

task_result=none
task_exit=0
run_task accept_first || failed=1
if [ "$task_result" = FAIL ] && grep -q 'counterexample trace:' "$build/accept_first.log"; then
    echo "accept_first: outputs differ as expected"
else
    echo "FAIL accept_first: expected a counterexample at the outputs, got $task_result"
    failed=1
fi

[ "$failed" -eq 0 ]
