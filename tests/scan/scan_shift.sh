#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ] || [ $(( $# % 2 )) -ne 1 ]; then
    echo "usage: scan_shift.sh NETLIST CHAIN_LIST WORK_DIR [BLOCK_NETLIST BLOCK_CHAIN_LIST]..." >&2
    exit 2
fi
netlist=$1
chain_list=$2
work=$3
shift 3
here=$(dirname "$0")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

top=$(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$netlist")
bench=$here/${top}_scan_tb.sv
if [ ! -f "$bench" ]; then
    echo "FAIL no testbench $bench for module '$top' of $netlist" >&2
    exit 1
fi

# the kit's flops switch in zero time, so a flop behind a deeper clock branch would take its neighbour's new
# value; a copy of the models with 0.1 ns on every flop output avoids that race
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

# chain lengths
# A block's chain k runs through every instance of the block in series on the level's chain k, so each block
# flop counts once for every instance.
weights=(weight=1 "$chain_list")
blocks=()
while [ $# -gt 0 ]; do
    block=$(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$1")
    instances=$(grep -cE "^\s*$block\s" "$netlist" || true)
    if [ -z "$block" ] || [ "$instances" -eq 0 ]; then
        echo "FAIL $netlist holds no instance of the module '$block' of $1" >&2
        exit 1
    fi
    echo "$instances instances of $block, chains from $2"
    weights+=(weight="$instances" "$2")
    blocks+=("$1")
    shift 2
done
lengths=$(awk 'FNR > 1 { count[$1] += weight } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' \
    "${weights[@]}")
if [ -z "$lengths" ]; then
    echo "FAIL no chains in $chain_list" >&2
    exit 1
fi

# iverilog warns on every ifnone path of the kit's models, so its messages go to a log
if ! iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" -s "${top}_scan_tb" \
    "$bench" "$here/scan_shifter.sv" "$netlist" "${blocks[@]}" "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/iverilog.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/iverilog.log" >&2
    echo "FAIL iverilog could not compile $netlist" >&2
    exit 1
fi
vvp -n "$work/scan_shift.vvp" $lengths | tee "$work/scan_shift.log"
grep -q '^PASS' "$work/scan_shift.log"
