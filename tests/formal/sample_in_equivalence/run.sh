#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/formal/sample_in_equivalence
mkdir -p "$build"
cd "$here"

# negative variants
# copy_select: a sample takes the copy's descriptor select (pair 0 with no copy pending)
# odd_channel: an odd channel's sample is written over its even neighbour
python3 - "$root/rtl/avu_sample_in.sv" "$build" <<'PY'
import sys

source, build = sys.argv[1:3]
text = open(source).read()
mutations = {
    "copy_select": ("    if (copy_start) begin\n      select_onehot <=",
                    "    if (copy_start | accept) begin\n      select_onehot <="),
    "odd_channel": ("select_base + {3'd0, select_pointer, port_channel[0]}",
                    "select_base + {3'd0, select_pointer, 1'b0}"),
}
for name, (before, after) in mutations.items():
    if text.count(before) != 1:
        sys.exit(f"FAIL the text of {name} was not found once in {source}")
    open(f"{build}/avu_sample_in_{name}.sv", "w").write(text.replace(before, after))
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
    echo "proof: outputs equal in every cycle after reset with no sample missing at an advance, by k-induction"
else
    echo "FAIL proof: expected PASS by k-induction, got $task_result"
    failed=1
fi

for task in copy_select odd_channel; do
    task_result=none
    task_exit=0
    run_task "$task" || failed=1
    if [ "$task_result" = FAIL ] && grep -q 'counterexample trace:' "$build/$task.log"; then
        echo "$task: outputs differ as expected"
    else
        echo "FAIL $task: expected a counterexample at the outputs, got $task_result"
        failed=1
    fi
done

[ "$failed" -eq 0 ]
