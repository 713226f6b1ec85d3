#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RESET_MASK_RTL:-$root/rtl}
build=$root/build/reset_mask
mkdir -p "$build"

stop() {
  echo "reset_mask: FAIL ($1)"
  exit 1
}

# tools and files
command -v verilator > /dev/null || stop "verilator not found"
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name.replace("rtl/", sys.argv[2] + "/", 1))
' "$root/designs/avu.json" "$rtl")
[ ${#sources[@]} -gt 0 ] || stop "no design files read from designs/avu.json"
bench=$root/tests/reset_mask/avu_reset_mask_tb.sv
for file in "${sources[@]}" "$bench" "$srams/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || stop "missing $file"
done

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

verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module avu_reset_mask_tb -Mdir "$build/obj" \
  "$build/sg13g2_slgcp_1.sv" "$srams/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${sources[@]}" "$bench" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; stop "build failed, log in $build/build.log"; }

# a run that stops early has no PASS line, so the line is required as well as the status
status=0
"$build/obj/Vavu_reset_mask_tb" +verilator+quiet > "$build/reset_mask.log" 2>&1 || status=$?
cat "$build/reset_mask.log"
if [ "$status" -ne 0 ] || ! grep -q '^reset_mask: PASS' "$build/reset_mask.log"; then
  grep -q '^reset_mask: FAIL' "$build/reset_mask.log" || echo "reset_mask: FAIL (simulation ended with status $status)"
  exit 1
fi
