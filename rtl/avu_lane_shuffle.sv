module avu_lane_shuffle (
  input  logic         clk_core,
  input  logic         scan_en,
  input  logic [7:0]   shuffle_load,
  input  logic [2:0]   shuffle_select,
  input  logic [255:0] strip_result,
  output logic [255:0] shuffle_data
);

  logic [7:0][31:0] source;

  assign source = strip_result;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        shuffle_clk;
    logic [31:0] shuffle_register;

    avu_clock_gate u_shuffle_gate (
      .clk         (clk_core),
      .enable      (shuffle_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (shuffle_clk)
    );

    always_ff @(posedge shuffle_clk) begin
      shuffle_register <= source[shuffle_select];
    end

    assign shuffle_data[32*lane+31:32*lane] = shuffle_register;
  end

endmodule
