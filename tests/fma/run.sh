#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${FMA_RTL:-$root/rtl}
build=$root/build/fma
mkdir -p "$build"

python3 "$root/tests/fma/fma_vectors.py" "$build/vectors"
vectors=$build/vectors/fma_vectors.hex
count=$(wc -l < "$vectors")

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

verilator --binary --timing -j 4 \
  --top-module avu_fma_tb -Mdir "$build/obj" \
  "$build/sg13g2_slgcp_1.sv" \
  "$rtl/avu_clock_gate.sv" \
  "$rtl"/avu_fma_*.sv "$rtl/avu_fma.sv" \
  "$root/tests/fma/avu_fma_tb.sv"

"$build/obj/Vavu_fma_tb" +verilator+quiet +vectors="$vectors" +count="$count" | tee "$build/fma.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/fma.log" | tail -n 1)
if [[ "$summary" != "$count passed, 0 failed" ]]; then
  echo "FMA unit test failed: $summary" >&2
  exit 1
fi
