`timescale 1ns/10ps

module avu_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 50.0;

  logic              clk = 1'b0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // shift at 20 MHz
  always #(PERIOD / 2) clk = ~clk;

  // Both clocks take the one shift clock. Chain 7 holds the clk_reg flops only, so no chain crosses between them.
  avu dut (
    .clk_core          (clk),
    .clk_reg           (clk),
    .rst_core_n        (1'b1),
    .rst_reg_n         (1'b1),
    .op_valid          (1'b0),
    .op_ready          (),
    .op_data           (64'd0),
    .sample_in_valid   (1'b0),
    .sample_in_ready   (),
    .sample_in_data    (32'd0),
    .sample_in_channel (6'd0),
    .sample_out_valid  (),
    .sample_out_ready  (1'b0),
    .sample_out_data   (),
    .sample_out_channel(),
    .table_valid       (1'b0),
    .table_ready       (),
    .table_data        (64'd0),
    .reg_req           (1'b0),
    .reg_ack           (),
    .reg_write         (1'b0),
    .reg_addr          (8'd0),
    .reg_wdata         (32'd0),
    .reg_rdata         (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  scan_shifter #(.CHAINS(CHAINS), .MAX_CYCLES(MAX_CYCLES), .PERIOD(PERIOD)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
