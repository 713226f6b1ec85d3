// The kit's model of the cell is built on a UDP with timing checks, which the
// formal flow does not take, so its latch (open while CLK is low) and AND are
// written out here.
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
