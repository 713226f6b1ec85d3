module avu_cluster_if (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,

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
  input  logic [63:0] lane_result
);

  localparam logic [1:0] KIND_MAC = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd3;

  logic [1:0] top_valid;
  logic       top_hold;
  logic [1:0] top_kind;
  logic [2:0] top_slot;
  logic [8:0] top_address;
  logic       top_zero;
  logic       top_shuffle;

  logic [1:0] strip_valid;
  logic [1:0] strip_kind;
  logic [2:0] strip_slot;
  logic [8:0] strip_address;
  logic       strip_zero;
  logic       strip_shuffle;

  logic [1:0] shuffle_pending;
  logic [1:0] read_pending;
  logic [1:0] top_write;

  // top command register
  // a stalled gather is copied here anyway and dropped on the way to the strip,
  // so the late stall only reaches the D pin of top_hold. table beats bypass
  // stage 0 and are never held, and while a table loads the sequencer issues
  // nothing, so write_select alone picks the fields.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      top_valid <= '0;
      top_hold <= 1'b0;
    end else begin
      top_valid <= command_valid | {2{write_valid & write_select}};
      top_hold <= command_hold;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_select) begin
      top_kind <= KIND_WRITE;
      top_slot <= 3'd0;
      top_address <= write_address;
      top_zero <= 1'b0;
      top_shuffle <= 1'b0;
    end else begin
      top_kind <= command_kind;
      top_slot <= command_slot;
      top_address <= command_address;
      top_zero <= command_zero;
      top_shuffle <= command_shuffle;
    end
  end

  // strip command register
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      strip_valid <= '0;
    end else begin
      strip_valid <= top_valid & {2{~top_hold}};
    end
  end

  always_ff @(posedge clk_core) begin
    strip_kind <= top_kind;
    strip_slot <= top_slot;
    strip_address <= top_address;
    strip_zero <= top_zero;
    strip_shuffle <= top_shuffle;
    cluster_reset <= core_reset;
  end

  // operand and result timing
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      shuffle_pending <= '0;
      read_pending <= '0;
    end else begin
      shuffle_pending <= strip_valid & {2{(strip_kind == KIND_MAC) & strip_shuffle}};
      read_pending <= strip_valid & {2{strip_kind == KIND_READ}};
    end
  end

  assign top_write = top_valid & {2{top_kind == KIND_WRITE}};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        operand_clk;
    logic        result_clk;
    logic [31:0] operand;
    logic [31:0] result;

    // the cluster decodes the command unregistered and sees its own reset two edges
    // late, so a command loaded just before core_reset is masked here
    assign lane_command[16*lane+15:16*lane] = {strip_valid[lane] & ~core_reset, strip_kind, strip_slot, strip_address, strip_zero};

    // lane register
    avu_clock_gate u_operand_gate (
      .clk         (clk_core),
      .enable      (gather_valid | shuffle_pending[lane] | top_write[lane]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      if (shuffle_pending[lane]) begin
        operand <= shuffle_data[32*lane+31:32*lane];
      end else if (top_write[lane]) begin
        operand <= beat_data[32*lane+31:32*lane];
      end else begin
        operand <= gather_data[32*lane+31:32*lane];
      end
    end

    assign lane_operand[32*lane+31:32*lane] = operand;

    // strip result register
    avu_clock_gate u_result_gate (
      .clk         (clk_core),
      .enable      (read_pending[lane]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= lane_result[32*lane+31:32*lane];
    end

    assign strip_result[32*lane+31:32*lane] = result;
  end

  // checks
  // the flag takes an initial value instead of a reset, so that a random start
  // cannot turn the checks on before the first reset
  logic core_reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_reset_seen <= 1'b1;
    end
  end

  // immediate form, because the formal harnesses read this file with its
  // assertions and their reader takes no concurrent property
  always_ff @(posedge clk_core) begin
    if (core_reset_seen && !core_reset) begin
      one_operand_source: assert ($countones({gather_valid, shuffle_pending[0] | top_write[0]}) <= 1
                                  && $countones({gather_valid, shuffle_pending[1] | top_write[1]}) <= 1);
    end
  end

endmodule
