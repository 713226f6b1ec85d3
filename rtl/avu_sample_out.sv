module avu_sample_out (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic         result_reserve,
  input  logic         result_write,
  input  logic [2:0]   result_lane,
  input  logic [5:0]   result_channel,
  input  logic [255:0] strip_result,
  output logic         result_space,
  output logic         result_empty,

  output logic         sample_out_valid,
  input  logic         sample_out_ready,
  output logic [31:0]  sample_out_data,
  output logic [5:0]   sample_out_channel
);

  localparam int DEPTH = 8;

  logic [7:0][31:0]       lane_value;
  logic [DEPTH-1:0][37:0] entry;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             level;
  logic [3:0]             claimed;
  logic                   port_valid;
  logic                   port_load;
  logic                   port_clk;
  logic                   skid_valid;
  logic [37:0]            skid_value;
  logic                   skid_clk;
  logic                   pop;

  assign lane_value = strip_result;

  // fifo entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [37:0] value;

    avu_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (result_write & (write_pointer == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {result_channel, lane_value[result_lane]};
    end

    assign entry[index] = value;
  end

  // pointers and space
  // claimed counts the entries plus the reads still on their way, so an EMIT
  // read is issued only when its result has a place. The fifo pops into the
  // port stage whenever the skid register is free, so sample_out_ready reaches
  // only the port stage's three enables and not the pointers.
  assign pop = (level != 4'd0) & ~skid_valid;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      claimed <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(result_write);
      read_pointer <= read_pointer + 3'(pop);
      level <= level + 4'(result_write) - 4'(pop);
      claimed <= claimed + 4'(result_reserve) - 4'(pop);
    end
  end

  assign result_space = claimed < 4'(DEPTH);
  assign result_empty = (claimed == 4'd0) & ~port_valid & ~skid_valid;

  // port stage and skid register
  assign port_load = sample_out_ready | ~port_valid;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | pop;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_value <= entry[read_pointer];
  end

  always_ff @(posedge port_clk) begin
    {sample_out_channel, sample_out_data} <= skid_valid ? skid_value : entry[read_pointer];
  end

  avu_clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  avu_clock_gate u_port_gate (
    .clk         (clk_core),
    .enable      (port_load & (skid_valid | pop)),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  assign sample_out_valid = port_valid & ~port_reset;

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
      no_overflow: assert (!result_reserve || claimed < 4'(DEPTH));
      write_was_claimed: assert (!result_write || level < claimed);
    end
  end

endmodule
