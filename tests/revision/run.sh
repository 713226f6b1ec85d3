#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${REVISION_RTL:-$root/rtl}
build=$root/build/revision
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
mkdir -p "$build"
[ $# -gt 0 ] || set -- 1 165

# design files, from another folder where REVISION_RTL names one
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name.replace("rtl/", sys.argv[2] + "/", 1))
' "$root/designs/avu.json" "$rtl")

# the kit model of the clock-gate cell is built on a UDP, which Verilator does not take
cat > "$build/sg13g2_slgcp_1.sv" <<'CELL'
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
CELL

# the register run at each revision, 1 and A5h by default
status=0
for revision in "$@"; do
  obj=$build/obj_$revision
  verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DREVISION_PARAMETER -GREVISION="$revision" --top-module avu_tb -Mdir "$obj" \
    "$build/sg13g2_slgcp_1.sv" "$srams/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${sources[@]}" "$root/tb/avu_tb.sv" \
    > "$build/build_$revision.log" 2>&1 || { tail -n 20 "$build/build_$revision.log"; status=1; continue; }

  log=$build/registers_$revision.log
  (cd "$root" && "$obj/Vavu_tb" +verilator+quiet +test=registers +period_ns=8.68) > "$log" 2>&1 || true
  grep -E 'revision|REVISION|BENCH' "$log" || true
  if ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "revision $revision: FAIL (log in $log)"
    status=1
  else
    echo "revision $revision: PASS"
  fi
done
exit "$status"
