module avu_in_use (
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_data,
  input  logic        sample_in_valid,
  output logic        sample_in_ready,
  input  logic [31:0] sample_in_data,
  input  logic [5:0]  sample_in_channel,
  output logic        sample_out_valid,
  input  logic        sample_out_ready,
  output logic [31:0] sample_out_data,
  output logic [5:0]  sample_out_channel,
  input  logic        table_valid,
  output logic        table_ready,
  input  logic [63:0] table_data,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic [7:0]  scan_out
);

  logic clk_core;

  formal_clock u_clock (
    .clk (clk_core)
  );

  // test pins held as in functional operation
  avu u_avu (
    .clk_core  (clk_core),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .*
  );

  // codes in the order of the sequencer's and the sample input's state enums
  localparam logic [3:0] FRAME_SYNC = 4'd2;
  localparam logic [3:0] FRAME_ADVANCE = 4'd3;
  localparam logic [3:0] FRAME_ISSUE = 4'd4;
  localparam logic [2:0] COPY_SELECT = 3'd1;
  localparam logic [2:0] COPY_WRITE = 3'd6;
  localparam logic [2:0] CLEAR = 3'd7;

  logic [3:0] sequencer_state;
  logic [2:0] engine_state;
  logic       frame_state;
  logic       waiting_state;
  logic       copy_state;
  logic [3:0] buffer_level;

  assign sequencer_state = u_avu.u_sequencer.state;
  assign engine_state = u_avu.u_sample_in.engine_state;
  assign frame_state = sequencer_state inside {FRAME_SYNC, FRAME_ADVANCE, FRAME_ISSUE};
  assign waiting_state = sequencer_state inside {FRAME_SYNC, FRAME_ADVANCE};
  assign copy_state = engine_state inside {[COPY_SELECT:COPY_WRITE]};
  assign buffer_level = 4'(u_avu.u_sample_in.buffer_count) + 4'(u_avu.u_sample_in.port_valid);

  // Induction needs these relations between the sequencer, the arbiter and the sample input. They are
  // asserted in both copies, so the run checks them with the equivalence. The last one fails in the mutant
  // as soon as its buffer holds four samples.
  always_comb begin
    assert (u_avu.u_bank_arbiter.group_valid == u_avu.u_sequencer.stage_gather);
    assert (!u_avu.u_sequencer.next_valid || sequencer_state == FRAME_ISSUE);
    assert (!u_avu.u_sequencer.stage_last || u_avu.u_sequencer.stage_gather);
    assert (!u_avu.u_sequencer.stage_last || !frame_state);
    assert (!waiting_state || !u_avu.u_sequencer.stage_gather);
    assert (!frame_state || u_avu.u_sequencer.frame_running);
    assert (!u_avu.u_sequencer.stage_gather || u_avu.u_sequencer.frame_running);
    assert (!u_avu.u_sequencer.stage_gather || u_avu.u_sample_in.sample_buffer_empty);
    assert (sequencer_state != FRAME_ADVANCE || u_avu.u_sample_in.buffer_empty);
    assert (sequencer_state != FRAME_ISSUE || u_avu.u_sample_in.sample_buffer_empty);
    assert (engine_state != CLEAR || u_avu.u_sample_in.clear_pending);
    assert (!copy_state || u_avu.u_sample_in.copy_pending[u_avu.u_sample_in.copy_channel]);
    assert (u_avu.u_sample_in.copies_pending == |u_avu.u_sample_in.copy_pending);
    assert (!u_avu.u_sample_in.advance_pending || sequencer_state == FRAME_ADVANCE);
    assert (!u_avu.u_sequencer.advance_request || sequencer_state == FRAME_ADVANCE);
    assert (buffer_level <= 4'd4);
    assert (u_avu.u_sample_in.buffer_full == (buffer_level == 4'd4));
  end

endmodule
