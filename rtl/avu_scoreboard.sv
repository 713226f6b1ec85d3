module avu_scoreboard (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        increment_valid,
  input  logic [7:0]  increment_lanes,
  input  logic [2:0]  increment_slot,
  input  logic        retire_valid,
  input  logic [7:0]  retire_lanes,
  input  logic [2:0]  retire_slot,
  output logic [63:0] entry_busy,
  output logic        idle
);

  localparam int RETIRE_DELAY = 7;

  logic [RETIRE_DELAY-1:0]       delay_valid;
  logic [RETIRE_DELAY-1:0][7:0]  delay_lanes;
  logic [RETIRE_DELAY-1:0][2:0]  delay_slot;
  logic [63:0][1:0]              count;

  // a mac retires seven edges after it enters the top command register
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[RETIRE_DELAY-2:0], retire_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    delay_lanes <= {delay_lanes[RETIRE_DELAY-2:0], retire_lanes};
    delay_slot <= {delay_slot[RETIRE_DELAY-2:0], retire_slot};
  end

  // checks
  // the flag takes an initial value instead of a reset, so that a random start
  // cannot turn the checks on before the first reset. the checks take the
  // immediate form, because the formal harnesses read this file with its
  // assertions and their reader takes no concurrent property
  logic core_reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_reset_seen <= 1'b1;
    end
  end

  // counts
  // the increment can come from the stall path late in the cycle, so both
  // results are formed first and the increment only selects between them.
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic       up;
    logic       down;
    logic [1:0] count_held;
    logic [1:0] count_raised;

    assign up = increment_lanes[entry / 8] & (increment_slot == 3'(entry % 8));
    assign down = delay_valid[RETIRE_DELAY-1] & delay_lanes[RETIRE_DELAY-1][entry / 8]
                & (delay_slot[RETIRE_DELAY-1] == 3'(entry % 8));
    assign count_held = count[entry] - 2'(down);
    assign count_raised = down ? count[entry] : count[entry] + 2'd1;

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        count[entry] <= '0;
      end else if (increment_valid & up) begin
        count[entry] <= count_raised;
      end else begin
        count[entry] <= count_held;
      end
    end

    assign entry_busy[entry] = count[entry] != 2'd0;

    always_ff @(posedge clk_core) begin
      if (core_reset_seen && !core_reset) begin
        no_overflow: assert (!(increment_valid & up & ~down) || count[entry] != 2'd3);
        no_underflow: assert (!down || count[entry] != 2'd0 || (increment_valid & up));
      end
    end
  end

  assign idle = ~|entry_busy;

endmodule
