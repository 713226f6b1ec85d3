module avu_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        memory_enable,
  input  logic        memory_write,
  input  logic [8:0]  memory_address,
  input  logic        mac_issue,
  input  logic        read_issue,
  input  logic        clear_issue,
  input  logic [2:0]  slot,
  input  logic        zero_addend,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // coefficient memory
  logic [31:0] memory_read_data;

  avu_sram_512x32 u_coefficients (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (operand),
    .read_data  (memory_read_data)
  );

  // memory access stage
  logic       fetch_valid;
  logic [2:0] fetch_slot;
  logic       fetch_zero_addend;

  always_ff @(posedge clk) begin
    fetch_valid <= mac_issue && !reset;
    fetch_slot <= slot;
    fetch_zero_addend <= zero_addend;
  end

  // coefficient read register
  logic        coefficient_clk;
  logic        coefficient_valid;
  logic [31:0] coefficient;
  logic [2:0]  coefficient_slot;
  logic        coefficient_zero_addend;

  avu_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge clk) begin
    coefficient_valid <= fetch_valid && !reset;
  end

  always_ff @(posedge coefficient_clk) begin
    coefficient <= memory_read_data;
    coefficient_slot <= fetch_slot;
    coefficient_zero_addend <= fetch_zero_addend;
  end

  // operand register
  logic        operand_clk;
  logic        operand_valid;
  logic [31:0] multiplicand;
  logic [31:0] multiplier;
  logic [2:0]  operand_slot;
  logic [7:0]  addend_select;
  logic [7:0]  next_addend_select;

  avu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (coefficient_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    operand_valid <= coefficient_valid && !reset;
  end

  // the addend select is held one-hot and all zero for zero_addend. the fma compares exponents
  // before its first register, so the accumulator read must stay short.
  assign next_addend_select = coefficient_zero_addend ? 8'd0 : 8'd1 << coefficient_slot;

  always_ff @(posedge operand_clk) begin
    multiplicand <= operand;
    multiplier <= coefficient;
    operand_slot <= coefficient_slot;
    addend_select <= next_addend_select;
  end

  // accumulators
  logic        fma_valid;
  logic [2:0]  fma_slot;
  logic [31:0] fma_result;
  logic [31:0] addend;
  logic [31:0] accumulator_read;

  avu_accumulator_file u_accumulators (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .write_valid   (fma_valid),
    .write_slot    (fma_slot),
    .write_data    (fma_result),
    .clear_valid   (clear_issue),
    .clear_slot    (slot),
    .addend_select (addend_select),
    .addend_data   (addend),
    .read_slot     (slot),
    .read_data     (accumulator_read)
  );

  // multiply-add
  avu_fma u_fma (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .in_valid        (operand_valid),
    .in_slot         (operand_slot),
    .in_multiplicand (multiplicand),
    .in_multiplier   (multiplier),
    .in_addend       (addend),
    .out_valid       (fma_valid),
    .out_slot        (fma_slot),
    .out_result      (fma_result)
  );

  // result register
  logic result_clk;

  avu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= accumulator_read;
  end

endmodule
