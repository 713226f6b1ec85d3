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

  logic                  reset;
  logic [LANES-1:0]      memory_enable;
  logic [LANES-1:0]      memory_write;
  logic [LANES-1:0][8:0] memory_address;
  logic [LANES-1:0]      mac_issue;
  logic [LANES-1:0]      read_issue;
  logic [LANES-1:0]      clear_issue;
  logic [LANES-1:0][2:0] slot;
  logic [LANES-1:0]      zero_addend;

  avu_cluster_control #(
    .LANES (LANES)
  ) u_control (
    .clk            (clk_core),
    .core_reset     (core_reset),
    .lane_command   (lane_command),
    .reset          (reset),
    .memory_enable  (memory_enable),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .mac_issue      (mac_issue),
    .read_issue     (read_issue),
    .clear_issue    (clear_issue),
    .slot           (slot),
    .zero_addend    (zero_addend)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    avu_lane u_lane (
      .clk            (clk_core),
      .reset          (reset),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .memory_enable  (memory_enable[lane]),
      .memory_write   (memory_write[lane]),
      .memory_address (memory_address[lane]),
      .mac_issue      (mac_issue[lane]),
      .read_issue     (read_issue[lane]),
      .clear_issue    (clear_issue[lane]),
      .slot           (slot[lane]),
      .zero_addend    (zero_addend[lane]),
      .operand        (lane_operand[32*lane+31:32*lane]),
      .result         (lane_result[32*lane+31:32*lane])
    );
  end

  if (LANES == 1) begin : g_single
    assign lane_result[63:32] = 32'd0;
  end

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

endmodule
