`timescale 1ns/10ps

module avu_cluster_scan_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 8192;

  logic              clk = 1'b0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // shift at 20 MHz
  always #25 clk = ~clk;

  avu_cluster dut (
    .clk_core      (clk),
    .core_reset    (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shifter #(.CHAINS(CHAINS), .MAX_CYCLES(MAX_CYCLES), .PERIOD(50.0)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
