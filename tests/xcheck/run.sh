#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/xcheck
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
mkdir -p "$build"

# design files
# XCHECK_RTL_OVERRIDE names a file that replaces the listed file of the same name.
mapfile -t sources < <(python3 - "$root" "${XCHECK_RTL_OVERRIDE:-}" <<'PY'
import json
import os
import sys

root, override = sys.argv[1:3]
with open(os.path.join(root, "designs/avu.json")) as design:
    files = [os.path.join(root, name) for name in json.load(design)["files"]]

if override:
    names = [os.path.basename(path) for path in files]
    if os.path.basename(override) not in names:
        sys.exit(f"{override} replaces no file of the design")
    files[names.index(os.path.basename(override))] = os.path.abspath(override)

print("\n".join(files))
PY
)
if [ ${#sources[@]} -eq 0 ]; then
    echo "FAIL no design files read from designs/avu.json" >&2
    exit 1
fi

# elaboration
# Icarus 13 rejects parts of the RTL (implication in concurrent assertions,
# variable selects into packed arrays of two dimensions, enum assignments from a
# conditional), so yosys elaborates the design into flat Verilog without
# optimization. Conditionals become ?: there, which merges X on an unknown select
# where an RTL if would take the else branch.
yosys -q -l "$build/elaborate.log" -p "
    read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib $srams/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
    read_slang --ignore-assertions --top avu ${sources[*]}
    hierarchy -check -top avu
    write_verilog -noattr $build/avu_elaborated.v"

# clock gate
# The kit's cell file draws Icarus "sorry" messages for the specify blocks of
# cells the design does not use, so only the clock gate is taken from it.
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/verilog/sg13g2_stdcell.v" > "$build/sg13g2_slgcp_1.v"
if [ ! -s "$build/sg13g2_slgcp_1.v" ]; then
    echo "FAIL sg13g2_slgcp_1 not found in $cells/verilog/sg13g2_stdcell.v" >&2
    exit 1
fi

iverilog -g2012 -DFUNCTIONAL -o "$build/avu_xcheck.vvp" -s avu_xcheck_tb \
    "$root/tests/xcheck/avu_xcheck_tb.sv" "$build/avu_elaborated.v" \
    "$build/sg13g2_slgcp_1.v" "$cells/verilog/sg13g2_udp.v" \
    "$srams/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

status=0
vvp -n "$build/avu_xcheck.vvp" "$@" | tee "$build/xcheck.log" || status=$?
if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$build/xcheck.log"; then
    echo "FAIL the testbench ended without a summary" >&2
    exit 1
fi
exit "$status"
