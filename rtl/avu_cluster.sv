module avu_cluster #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [31:0] lane_command,
  input  logic [63:0] lane_operand,
  output logic [63:0] lane_result
);

  // placeholder until the lanes are written
  logic [31:0] coefficient [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    avu_sram_512x32 u_coefficients (
      .clk        (clk_core),
      .test_mode  (test_mode),
      .enable     (lane_command[16*lane+15]),
      .write      (lane_command[16*lane+14]),
      .address    (lane_command[16*lane+9:16*lane+1]),
      .write_data (lane_operand[32*lane+31:32*lane]),
      .read_data  (coefficient[lane])
    );
    always_ff @(posedge clk_core) begin
      lane_result[32*lane+31:32*lane] <= coefficient[lane];
    end
  end

  assign scan_out = '0;

endmodule
