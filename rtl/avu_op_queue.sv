module avu_op_queue (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        port_reset,
  input  logic        scan_en,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_data,
  output logic        queue_valid,
  input  logic        queue_ready,
  output logic [63:0] queue_data,
  output logic [3:0]  queue_level
);

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        push;
  logic        pop;
  logic [7:0][63:0] entry;

  assign op_ready = ~queue_level[3] & ~port_reset;
  assign queue_valid = queue_level != 4'd0;
  assign push = op_valid & op_ready;
  assign pop = queue_valid & queue_ready;

  // pointers and level
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_level <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end

      if (push && !pop) begin
        queue_level <= queue_level + 4'd1;
      end else if (pop && !push) begin
        queue_level <= queue_level - 4'd1;
      end
    end
  end

  // entries
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        gated_clock;
    logic [63:0] stored;

    avu_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push && write_pointer == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= op_data;
    end

    assign entry[index] = stored;
  end

  assign queue_data = entry[read_pointer];

  // level checks
  // the flag takes an initial value instead of a reset, so that a random start
  // cannot turn the checks on before the first reset
  logic core_reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_seen && !core_reset) begin
      level_in_range: assert (queue_level <= 4'd8);
      pointers_match_level: assert (write_pointer - read_pointer == queue_level[2:0]);
    end
  end

endmodule
