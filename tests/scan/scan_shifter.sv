`timescale 1ns/10ps

module scan_shifter #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 8192,
  parameter real PERIOD = 50.0
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  initial scan_in = '0;

  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int given;
  int longest;
  int cycles;
  int failed;

  // watchdog
  initial begin
    #(PERIOD * (MAX_CYCLES + 16));
    $display("FAIL watchdog expired after %0d cycles", MAX_CYCLES + 16);
    $finish;
  end

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), given)) begin
        $display("FAIL no +length%0d given", k);
        $finish;
      end
      if (given < 1) begin
        $display("FAIL chain %0d has length %0d", k, given);
        $finish;
      end
      length[k] = given;
      if (length[k] > longest) longest = length[k];
      checked[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
    cycles = 3 * longest;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops exceed the testbench", longest);
      $finish;
    end

    // zeros flush every chain, then random bits follow
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < cycles; t++) begin
        pattern[k][t] = (t < longest) ? 1'b0 : 1'($urandom);
      end
    end

    // a bit applied before edge t leaves the chain after edge t + length - 1
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][t];
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k] - 1) begin
          checked[k]++;
          if (scan_out[k] !== pattern[k][t - length[k] + 1]) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) first_mismatch[k] = t;
          end
        end
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches, first at cycle %0d",
               k, length[k], checked[k], mismatches[k], first_mismatch[k]);
      if (mismatches[k] != 0 || checked[k] == 0) failed = 1;
    end
    if (failed) $display("FAIL scan shift");
    else $display("PASS scan shift through %0d chains", CHAINS);
    $finish;
  end

endmodule
