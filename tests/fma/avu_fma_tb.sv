module avu_fma_tb;

  localparam int CAPACITY = 1 << 20;
  localparam int LATENCY = 5;

  logic        clk;
  logic        reset;
  logic        in_valid;
  logic [2:0]  in_slot;
  logic [31:0] in_multiplicand;
  logic [31:0] in_multiplier;
  logic [31:0] in_addend;
  logic        out_valid;
  logic [2:0]  out_slot;
  logic [31:0] out_result;

  avu_fma dut (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .in_valid        (in_valid),
    .in_slot         (in_slot),
    .in_multiplicand (in_multiplicand),
    .in_multiplier   (in_multiplier),
    .in_addend       (in_addend),
    .out_valid       (out_valid),
    .out_slot        (out_slot),
    .out_result      (out_result)
  );

  logic [127:0] vectors [CAPACITY];
  int           count;
  int           issued;
  int           passed;
  int           failed;
  string        path;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // expected outputs, in step with the pipeline
  logic [LATENCY-1:0] expected_valid;
  int                 expected_index [LATENCY];
  int                 issue_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_valid <= '0;
    end else begin
      expected_valid <= {expected_valid[LATENCY-2:0], in_valid};
    end
    expected_index[0] <= issue_index;
    for (int stage = 1; stage < LATENCY; stage++) begin
      expected_index[stage] <= expected_index[stage-1];
    end
  end

  task automatic report_failure(input int index, input string reason);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %0d %s: x=%08h h=%08h a=%08h expected %08h slot %0d, got %08h slot %0d valid %0d",
               index, reason, vectors[index][127:96], vectors[index][95:64], vectors[index][63:32],
               vectors[index][31:0], index % 8, out_result, out_slot, out_valid);
    end
  endtask

  always @(negedge clk) begin
    if (!reset) begin
      if (expected_valid[LATENCY-1]) begin
        if (!out_valid) begin
          report_failure(expected_index[LATENCY-1], "missing");
        end else if (out_result !== vectors[expected_index[LATENCY-1]][31:0] || out_slot !== 3'(expected_index[LATENCY-1])) begin
          report_failure(expected_index[LATENCY-1], "mismatch");
        end else begin
          passed++;
        end
      end else if (out_valid) begin
        failed++;
        $display("FAIL unexpected output %08h slot %0d", out_result, out_slot);
      end
    end
  end

  // stimulus, with random bubbles that carry random data
  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "usage: +vectors=FILE +count=N");
    end
    if (count < 1 || count > CAPACITY) begin
      $fatal(1, "count %0d out of range", count);
    end
    $readmemh(path, vectors, 0, count - 1);

    passed = 0;
    failed = 0;
    issued = 0;
    issue_index = 0;
    reset = 1'b1;
    in_valid = 1'b0;
    in_slot = 3'd0;
    in_multiplicand = 32'd0;
    in_multiplier = 32'd0;
    in_addend = 32'd0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    while (issued < count) begin
      @(negedge clk);
      if ($urandom_range(3) == 0) begin
        in_valid = 1'b0;
        in_slot = 3'($urandom);
        in_multiplicand = $urandom;
        in_multiplier = $urandom;
        in_addend = $urandom;
      end else begin
        in_valid = 1'b1;
        in_slot = 3'(issued);
        in_multiplicand = vectors[issued][127:96];
        in_multiplier = vectors[issued][95:64];
        in_addend = vectors[issued][63:32];
        issue_index = issued;
        issued++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);

    if (passed + failed < count) begin
      $display("FAIL %0d results checked for %0d vectors", passed + failed, count);
      failed = count - passed;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
