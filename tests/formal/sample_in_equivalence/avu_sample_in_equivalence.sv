module avu_sample_in_equivalence (
  input logic              clk_core,
  input logic              core_reset,
  input logic              port_reset,
  input logic              scan_en,
  input logic              sample_in_valid,
  input logic [31:0]       sample_in_data,
  input logic [5:0]        sample_in_channel,
  input logic              frame_window,
  input logic              advance_request,
  input logic              history_clear_request,
  input logic [31:0][11:0] pair_base,
  input logic [31:0][7:0]  pair_length_code,
  input logic [31:0][7:0]  pair_pointer,
  input logic              side_grant,
  input logic [7:0][31:0]  bank_read_data
);

  // engine states outside the copy
  // The current version keeps the copy in stages of its own, so its engine has two states.
  localparam logic [2:0] PREVIOUS_IDLE = 3'd0;
  localparam logic [2:0] PREVIOUS_CLEAR = 3'd6;
  localparam logic IDLE = 1'b0;
  localparam logic CLEAR = 1'b1;

  logic              previous_sample_in_ready;
  logic              previous_sample_buffer_empty;
  logic              previous_advance_done;
  logic              previous_history_clear_done;
  logic              previous_pointer_advance;
  logic              previous_side_valid;
  logic              previous_side_write;
  logic              previous_side_broadcast;
  logic [11:0]       previous_side_address;
  logic [31:0]       previous_side_write_data;

  logic              sample_in_ready;
  logic              sample_buffer_empty;
  logic              advance_done;
  logic              history_clear_done;
  logic              pointer_advance;
  logic              side_valid;
  logic              side_write;
  logic              side_broadcast;
  logic [11:0]       side_address;
  logic [31:0]       side_write_data;
  logic [63:0]       copy_pending;
  logic              copies_pending;

  avu_sample_in_previous u_previous (
    .clk_core              (clk_core),
    .core_reset            (core_reset),
    .port_reset            (port_reset),
    .scan_en               (scan_en),
    .sample_in_valid       (sample_in_valid),
    .sample_in_ready       (previous_sample_in_ready),
    .sample_in_data        (sample_in_data),
    .sample_in_channel     (sample_in_channel),
    .frame_window          (frame_window),
    .sample_buffer_empty   (previous_sample_buffer_empty),
    .advance_request       (advance_request),
    .advance_done          (previous_advance_done),
    .history_clear_request (history_clear_request),
    .history_clear_done    (previous_history_clear_done),
    .pair_base             (pair_base),
    .pair_length_code      (pair_length_code),
    .pair_pointer          (pair_pointer),
    .pointer_advance       (previous_pointer_advance),
    .side_valid            (previous_side_valid),
    .side_write            (previous_side_write),
    .side_broadcast        (previous_side_broadcast),
    .side_address          (previous_side_address),
    .side_write_data       (previous_side_write_data),
    .side_grant            (side_grant),
    .bank_read_data        (bank_read_data)
  );

  avu_sample_in u_current (
    .clk_core              (clk_core),
    .core_reset            (core_reset),
    .port_reset            (port_reset),
    .scan_en               (scan_en),
    .sample_in_valid       (sample_in_valid),
    .sample_in_ready       (sample_in_ready),
    .sample_in_data        (sample_in_data),
    .sample_in_channel     (sample_in_channel),
    .frame_window          (frame_window),
    .sample_buffer_empty   (sample_buffer_empty),
    .advance_request       (advance_request),
    .advance_done          (advance_done),
    .history_clear_request (history_clear_request),
    .history_clear_done    (history_clear_done),
    .pair_base             (pair_base),
    .pair_length_code      (pair_length_code),
    .pair_pointer          (pair_pointer),
    .pointer_advance       (pointer_advance),
    .copy_pending          (copy_pending),
    .copies_pending        (copies_pending),
    .side_valid            (side_valid),
    .side_write            (side_write),
    .side_broadcast        (side_broadcast),
    .side_address          (side_address),
    .side_write_data       (side_write_data),
    .side_grant            (side_grant),
    .bank_read_data        (bank_read_data)
  );

  // first cycle
  // The entry clock gates need the multiclock model, where clk_core is an
  // input like any other and every waveform of it is covered. Both versions
  // power up with free register contents. core_reset is held until the first
  // rising edge, and nothing is compared before it.
  logic first = 1'b1;

  always_ff @(posedge clk_core) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (core_reset);
    end
  end

  // functional operation
  // scan_en opens every entry gate, so each entry would load the port
  // register in every cycle, whose address then comes from a select that the
  // two versions no longer hold alike outside a write.
  always_comb begin
    assume (!scan_en);
  end

  // no missing sample
  // The two versions copy a missing sample at different times, so they are
  // compared only where no copy runs. An advance takes effect in the cycle in
  // which it is wanted and the engine is free, and it must find every written
  // mark set there, which still admits a request while the last samples are
  // buffered. Each version is held to this by its own marks, so the
  // assumption does not rest on the equality proved below.
  always_comb begin
    if (!first & u_previous.advance_wanted & u_previous.engine_free) begin
      assume (&u_previous.written);
    end
    if (!first & u_current.advance_wanted & u_current.engine_free) begin
      assume (&u_current.written);
    end
  end

  // outputs
  // The write buffer has no reset, so an entry not yet written since reset
  // holds its own power-up contents in each version. The side address is
  // therefore compared while side_valid is high, and the write data while a
  // write is offered, which is all the bank arbiter takes from them.
  always_comb begin
    if (!first) begin
      assert (sample_in_ready == previous_sample_in_ready);
      assert (sample_buffer_empty == previous_sample_buffer_empty);
      assert (advance_done == previous_advance_done);
      assert (history_clear_done == previous_history_clear_done);
      assert (pointer_advance == previous_pointer_advance);
      assert (side_valid == previous_side_valid);
      assert (side_write == previous_side_write);
      assert (side_broadcast == previous_side_broadcast);
      if (previous_side_valid) begin
        assert (side_address == previous_side_address);
      end
      if (previous_side_valid & previous_side_write) begin
        assert (side_write_data == previous_side_write_data);
      end
      assert (copy_pending == '0);
      assert (!copies_pending);
    end
  end

  // The state below is compared so that the proof closes by induction. The
  // negative runs leave it out with PORTS_ONLY, so that a failure there shows
  // at an output.
`ifndef PORTS_ONLY
  // control state
  always_comb begin
    if (!first) begin
      assert (u_current.port_valid == u_previous.port_valid);
      assert (u_current.write_slot == u_previous.write_slot);
      assert (u_current.read_slot == u_previous.read_slot);
      assert (u_current.buffer_count == u_previous.buffer_count);
      assert (u_current.buffer_full == u_previous.buffer_full);
      assert (u_current.written == u_previous.written);
      assert (u_current.prepare_state == 2'd0);
      assert (u_current.access_state == 2'd0);
      assert ((u_previous.engine_state == PREVIOUS_IDLE) | (u_previous.engine_state == PREVIOUS_CLEAR));
      assert ((u_current.engine_state == CLEAR) == (u_previous.engine_state == PREVIOUS_CLEAR));
      assert (u_current.advance_pending == u_previous.advance_pending);
      assert (u_current.clear_pending == u_previous.clear_pending);
      assert (u_current.advance_done == u_previous.advance_done);
      assert (u_current.history_clear_done == u_previous.history_clear_done);
    end
  end

  // buffer bookkeeping
  always_comb begin
    if (!first) begin
      assert (u_current.write_slot == u_current.read_slot + u_current.buffer_count[1:0]);
      assert (4'(u_current.buffer_count) + 4'(u_current.port_valid) <= 4'd4);
      assert (u_current.buffer_full == (4'(u_current.buffer_count) + 4'(u_current.port_valid) >= 4'd4));
    end
  end

  // buffered samples
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic [1:0] distance;
    logic       live;

    assign distance = 2'(entry) - u_current.read_slot;
    assign live = {1'b0, distance} < u_current.buffer_count;

    always_comb begin
      if (!first & live) begin
        assert (u_current.g_entry[entry].address == u_previous.g_entry[entry].address);
        assert (u_current.g_entry[entry].data == u_previous.g_entry[entry].data);
        assert (u_current.g_entry[entry].channel == u_previous.g_entry[entry].channel);
      end
    end
  end

  // port register and descriptor select
  always_comb begin
    if (!first & u_current.port_valid) begin
      assert (u_current.port_data == u_previous.port_data);
      assert (u_current.port_channel == u_previous.port_channel);
      assert (u_current.select_onehot == 32'(1) << u_previous.select_pair);
    end
  end

  // clear engine
  always_comb begin
    if (!first & (u_current.engine_state == CLEAR)) begin
      assert (u_current.clear_address == u_previous.clear_address);
      assert (u_current.clear_last == (u_current.clear_address == 9'd511));
    end
  end
`endif

endmodule
