module cluster_in_strip (
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [1:0]  command_valid,
  input  logic        command_hold,
  input  logic [1:0]  command_kind,
  input  logic [2:0]  command_slot,
  input  logic [8:0]  command_address,
  input  logic        command_zero,
  input  logic        command_shuffle,
  input  logic        write_valid,
  input  logic        write_select,
  input  logic [8:0]  write_address,
  input  logic [63:0] beat_data,
  input  logic        gather_valid,
  input  logic [63:0] gather_data,
  input  logic [63:0] shuffle_data,
  output logic [63:0] strip_result,

  output logic        cluster_reset,
  output logic [31:0] lane_command,
  output logic [63:0] lane_operand,
  output logic [63:0] lane_result
);

  logic clk_core;

  formal_clock u_clock (
    .clk (clk_core)
  );

  avu_cluster_if u_strip (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .command_valid   (command_valid),
    .command_hold    (command_hold),
    .command_kind    (command_kind),
    .command_slot    (command_slot),
    .command_address (command_address),
    .command_zero    (command_zero),
    .command_shuffle (command_shuffle),
    .write_valid     (write_valid),
    .write_select    (write_select),
    .write_address   (write_address),
    .beat_data       (beat_data),
    .gather_valid    (gather_valid),
    .gather_data     (gather_data),
    .shuffle_data    (shuffle_data),
    .strip_result    (strip_result),
    .cluster_reset   (cluster_reset),
    .lane_command    (lane_command),
    .lane_operand    (lane_operand),
    .lane_result     (lane_result)
  );

  avu_cluster u_cluster (
    .clk_core     (clk_core),
    .core_reset   (cluster_reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lane_command (lane_command),
    .lane_operand (lane_operand),
    .lane_result  (lane_result)
  );

endmodule
