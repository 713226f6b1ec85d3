module avu_sequencer (
  input  logic        clk_core,
  input  logic        core_reset,

  input  logic        queue_valid,
  input  logic [63:0] queue_data,
  output logic        queue_ready,

  output logic [7:0]  command_valid,
  output logic        command_hold,
  output logic [1:0]  command_kind,
  output logic [2:0]  command_slot,
  output logic [8:0]  command_address,
  output logic        command_zero,
  output logic        command_shuffle,

  output logic        result_reserve,
  output logic        result_write,
  output logic [2:0]  result_lane,
  output logic [5:0]  result_channel,
  input  logic        result_space,
  input  logic        result_empty,
  output logic [7:0]  shuffle_load,
  output logic [2:0]  shuffle_select,

  output logic        table_start,
  output logic [1:0]  table_cluster,
  output logic [8:0]  table_address,
  output logic [8:0]  table_beats_minus_one,
  input  logic        table_done,

  output logic        issue_valid,
  output logic [2:0]  issue_slot,
  output logic        issue_round_end,
  output logic        frame_start,
  input  logic        gather_stall,
  input  logic        gather_granted,
  output logic        advance_request,
  input  logic        advance_done,
  output logic        history_clear_request,
  input  logic        history_clear_done,
  output logic        frame_window,
  input  logic        sample_buffer_empty,

  output logic        engine_idle,
  output logic        frame_active,
  output logic        history_locked,
  output logic        illegal_op,
  output logic        fence_done,
  output logic [31:0] frame_cycles,
  output logic [31:0] stall_cycles
);

  typedef enum logic [3:0] {
    IDLE,
    FRAME_OPEN,
    FRAME_SYNC,
    FRAME_ADVANCE,
    FRAME_ISSUE,
    MIX_READ,
    MIX_GAP,
    MIX_MAC,
    EMIT,
    CLEAR,
    TABLE_WAIT,
    TABLE_RUN,
    FENCE
  } state_t;

  localparam logic [3:0] CLASS_FRAME = 4'd1;
  localparam logic [3:0] CLASS_MIX = 4'd2;
  localparam logic [3:0] CLASS_EMIT = 4'd3;
  localparam logic [3:0] CLASS_CLEAR = 4'd4;
  localparam logic [3:0] CLASS_TABLE = 4'd5;
  localparam logic [3:0] CLASS_FENCE = 4'd6;

  localparam logic [1:0] KIND_MAC = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  // the last accumulator write lands ten edges after its MAC leaves stage 0
  localparam int QUIET_CYCLES = 10;
  localparam logic [3:0] WRITE_DELAY = 4'd9;

  function automatic logic [2:0] lowest_slot(input logic [7:0] mask);
    lowest_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (mask[slot]) begin
        lowest_slot = 3'(slot);
      end
    end
  endfunction

  state_t state;

  logic [40:0] op_data;
  logic        op_load;
  logic [3:0]  load_class;
  logic        load_open;
  logic        open_advance;

  logic [5:0]  frame_taps_minus_one;
  logic [7:0]  frame_mask;
  logic [8:0]  frame_coef_base;
  logic        frame_clear;
  logic        frame_advance;
  logic        frame_last;
  logic        frame_shared;
  logic [2:0]  frame_first;
  logic [7:0]  frame_rest;
  logic [7:0]  frame_busy_slots;
  logic        frame_open;
  logic        frame_ready;
  logic        frame_finish;
  logic        frame_running;

  logic        next_valid;
  logic [2:0]  next_slot;
  logic        next_round_end;
  logic        next_last;
  logic        next_zero;
  logic [8:0]  next_address;
  logic [7:0]  round_remaining;
  logic [2:0]  round_position;
  logic [5:0]  taps_left;
  logic [8:0]  tap_address;
  logic [8:0]  tap_address_next;
  logic [2:0]  round_slot;
  logic [7:0]  round_rest;
  logic        round_complete;

  logic [7:0]  stage_lanes;
  logic [1:0]  stage_kind;
  logic [2:0]  stage_slot;
  logic [8:0]  stage_address;
  logic        stage_zero;
  logic        stage_shuffle;
  logic        stage_gather;
  logic        stage_last;
  logic        stage_unlock;
  logic        stage_hold;
  logic        stage_mac;

  logic [7:0]  issue_lanes;
  logic [1:0]  issue_kind;
  logic [2:0]  issue_command_slot;
  logic [8:0]  issue_address;
  logic        issue_zero;
  logic        issue_shuffle;
  logic        issue_gather;
  logic        issue_last;

  logic [7:0]  slot_remaining;
  logic [2:0]  work_slot;
  logic [7:0]  work_rest;
  logic [2:0]  emit_lane;
  logic        emit_issue;
  logic        clear_issue;
  logic        clear_history_pending;
  logic        clear_history_wait;

  logic [5:0]  mix_destination;
  logic [5:0]  mix_source;
  logic        mix_read_issue;

  logic [63:0] entry_busy;
  logic [7:0]  busy_slots;
  logic        scoreboard_idle;
  logic        increment_valid;
  logic [7:0]  increment_lanes;
  logic [2:0]  increment_slot;

  logic [3:0]  quiet_count;
  logic        quiet;

  logic [4:0]       read_emit;
  logic [4:0]       read_mix;
  logic [4:0][2:0]  read_lane;
  logic [4:0][5:0]  read_channel;
  logic [4:0][2:0]  read_destination;

  logic        frame_counting;
  logic        stall_seen;
  logic        write_wait;
  logic [3:0]  write_countdown;
  logic [31:0] frame_cycles_raised;
  logic [31:0] stall_cycles_raised;

  // operation register
  assign queue_ready = (state == IDLE) & ~core_reset;
  assign op_load = queue_valid & queue_ready;
  assign load_class = queue_data[63:60];

  always_ff @(posedge clk_core) begin
    if (op_load) begin
      op_data <= queue_data[40:0];
    end
  end

  // frame fields
  assign frame_taps_minus_one = op_data[5:0];
  assign frame_mask = op_data[15:8];
  assign frame_coef_base = op_data[24:16];
  assign frame_clear = op_data[32];
  assign frame_advance = op_data[33];
  assign frame_last = op_data[34];
  assign frame_shared = op_data[35];
  assign frame_first = lowest_slot(frame_mask);
  assign frame_rest = frame_mask & ~(8'd1 << frame_first);

  // mix fields
  assign mix_destination = op_data[5:0];
  assign mix_source = op_data[13:8];

  // table fields
  assign table_cluster = op_data[1:0];
  assign table_address = op_data[16:8];
  assign table_beats_minus_one = op_data[40:32];

  // scoreboard views
  for (genvar slot = 0; slot < 8; slot++) begin : g_busy_slot
    assign busy_slots[slot] = entry_busy[slot] | entry_busy[8 + slot] | entry_busy[16 + slot]
                            | entry_busy[24 + slot] | entry_busy[32 + slot] | entry_busy[40 + slot]
                            | entry_busy[48 + slot] | entry_busy[56 + slot];
  end

  assign frame_busy_slots = busy_slots & frame_mask;

  // quiet pipeline
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      quiet_count <= 4'(QUIET_CYCLES);
    end else if (|stage_lanes) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  assign quiet = quiet_count == 4'(QUIET_CYCLES);

  // frame window
  // a FRAME opens at load when no gather of the previous FRAME is left in
  // stage 0, otherwise it waits in FRAME_OPEN for the last grant.
  assign load_open = op_load & (load_class == CLASS_FRAME) & ~stage_gather;
  assign open_advance = (state == IDLE) ? queue_data[33] : frame_advance;
  assign frame_open = load_open | ((state == FRAME_OPEN) & ~stage_gather);
  assign frame_ready = ((state == FRAME_SYNC) & sample_buffer_empty & ~|frame_busy_slots & ~frame_advance)
                     | ((state == FRAME_ADVANCE) & advance_done);
  assign frame_finish = frame_ready & (frame_mask == 8'd0);

  // advance_done follows the pointer update, so the tap offsets can load at once
  assign frame_start = frame_ready & (frame_mask != 8'd0);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      frame_running <= 1'b0;
      history_locked <= 1'b0;
    end else if (frame_open) begin
      frame_running <= 1'b1;
      history_locked <= history_locked | open_advance;
    end else if (frame_finish) begin
      frame_running <= 1'b0;
      history_locked <= history_locked & ~frame_last;
    end else if (stage_last & gather_granted) begin
      frame_running <= 1'b0;
      history_locked <= history_locked & ~stage_unlock;
    end
  end

  assign frame_window = frame_running | history_locked;

  // operation state
  assign emit_issue = (state == EMIT) & ~stage_gather & ~entry_busy[{emit_lane, work_slot}] & result_space;
  assign clear_issue = (state == CLEAR) & (slot_remaining != 8'd0) & ~stage_gather & ~busy_slots[work_slot];
  assign mix_read_issue = (state == MIX_READ) & ~stage_gather
                        & ~entry_busy[mix_source] & ~entry_busy[mix_destination];
  assign table_start = (state == TABLE_WAIT) & quiet & scoreboard_idle;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state <= IDLE;
      illegal_op <= 1'b0;
      fence_done <= 1'b0;
      advance_request <= 1'b0;
      history_clear_request <= 1'b0;
      clear_history_pending <= 1'b0;
      clear_history_wait <= 1'b0;
    end else begin
      illegal_op <= 1'b0;
      fence_done <= 1'b0;
      advance_request <= 1'b0;
      history_clear_request <= 1'b0;

      case (state)
        IDLE: begin
          if (op_load) begin
            case (load_class)
              CLASS_FRAME: state <= load_open ? FRAME_SYNC : FRAME_OPEN;
              CLASS_MIX: state <= MIX_READ;
              CLASS_EMIT: state <= (queue_data[7:0] != 8'd0) ? EMIT : IDLE;
              CLASS_CLEAR: state <= ((queue_data[7:0] != 8'd0) | queue_data[32]) ? CLEAR : IDLE;
              CLASS_TABLE: state <= TABLE_WAIT;
              CLASS_FENCE: state <= FENCE;
              default: illegal_op <= 1'b1;
            endcase
            clear_history_pending <= (load_class == CLASS_CLEAR) & queue_data[32];
          end
        end

        FRAME_OPEN: begin
          if (frame_open) begin
            state <= FRAME_SYNC;
          end
        end

        // the window has been closed for a cycle, so no sample can slip in
        FRAME_SYNC: begin
          if (sample_buffer_empty & ~|frame_busy_slots & frame_advance) begin
            advance_request <= 1'b1;
            state <= FRAME_ADVANCE;
          end else if (frame_start) begin
            state <= FRAME_ISSUE;
          end else if (frame_finish) begin
            state <= IDLE;
          end
        end

        FRAME_ADVANCE: begin
          if (frame_start) begin
            state <= FRAME_ISSUE;
          end else if (frame_finish) begin
            state <= IDLE;
          end
        end

        FRAME_ISSUE: begin
          if (next_valid & next_last & ~stage_hold) begin
            state <= IDLE;
          end
        end

        MIX_READ: begin
          if (mix_read_issue) begin
            state <= MIX_GAP;
          end
        end

        MIX_GAP: begin
          state <= MIX_MAC;
        end

        MIX_MAC: begin
          state <= IDLE;
        end

        EMIT: begin
          if (emit_issue & (emit_lane == 3'd7) & (work_rest == 8'd0)) begin
            state <= IDLE;
          end
        end

        CLEAR: begin
          if (clear_history_pending & ~stage_gather) begin
            history_clear_request <= 1'b1;
            clear_history_pending <= 1'b0;
            clear_history_wait <= 1'b1;
          end else if (history_clear_done) begin
            clear_history_wait <= 1'b0;
          end

          if ((slot_remaining == 8'd0) & ~clear_history_pending & ~clear_history_wait) begin
            state <= IDLE;
          end
        end

        TABLE_WAIT: begin
          if (table_start) begin
            state <= TABLE_RUN;
          end
        end

        TABLE_RUN: begin
          if (table_done) begin
            state <= IDLE;
          end
        end

        FENCE: begin
          if (quiet & scoreboard_idle & result_empty) begin
            fence_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // emit and clear slot walk
  assign work_slot = lowest_slot(slot_remaining);
  assign work_rest = slot_remaining & ~(8'd1 << work_slot);

  always_ff @(posedge clk_core) begin
    if (op_load) begin
      slot_remaining <= queue_data[7:0];
      emit_lane <= 3'd0;
    end else begin
      if (emit_issue) begin
        emit_lane <= emit_lane + 3'd1;
      end

      if ((emit_issue & (emit_lane == 3'd7)) | clear_issue) begin
        slot_remaining <= work_rest;
      end
    end
  end

  // frame loop
  // the loop holds the group that goes to stage 0 at the next edge, so the
  // address generators see flops on issue_*. a round takes at least six
  // steps, and idle steps fill it when fewer than six slots are active.
  assign round_slot = lowest_slot(round_remaining);
  assign round_rest = round_remaining & ~(8'd1 << round_slot);
  assign round_complete = (round_remaining == 8'd0) & (round_position >= 3'd5);
  assign tap_address_next = tap_address + 9'd1;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      next_valid <= 1'b0;
    end else if (frame_start) begin
      next_valid <= 1'b1;
    end else if ((state == FRAME_ISSUE) & ~stage_hold) begin
      if (next_valid & next_last) begin
        next_valid <= 1'b0;
      end else begin
        next_valid <= (round_remaining != 8'd0) | round_complete;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_start) begin
      next_slot <= frame_first;
      next_round_end <= frame_rest == 8'd0;
      next_last <= (frame_taps_minus_one == 6'd0) & (frame_rest == 8'd0);
      next_zero <= frame_clear;
      next_address <= {frame_coef_base[8:6] + (frame_shared ? 3'd0 : frame_first), frame_coef_base[5:0]};
      round_remaining <= frame_rest;
      round_position <= 3'd0;
      taps_left <= frame_taps_minus_one;
      tap_address <= frame_coef_base;
    end else if ((state == FRAME_ISSUE) & ~stage_hold) begin
      if (round_remaining != 8'd0) begin
        next_slot <= round_slot;
        next_round_end <= round_rest == 8'd0;
        next_last <= (taps_left == 6'd0) & (round_rest == 8'd0);
        next_address <= {tap_address[8:6] + (frame_shared ? 3'd0 : round_slot), tap_address[5:0]};
        round_remaining <= round_rest;
        round_position <= round_position + 3'd1;
      end else if (round_complete) begin
        next_slot <= frame_first;
        next_round_end <= frame_rest == 8'd0;
        next_last <= (taps_left == 6'd1) & (frame_rest == 8'd0);
        next_zero <= 1'b0;
        next_address <= {tap_address_next[8:6] + (frame_shared ? 3'd0 : frame_first), tap_address_next[5:0]};
        round_remaining <= frame_rest;
        round_position <= 3'd0;
        taps_left <= taps_left - 6'd1;
        tap_address <= tap_address_next;
      end else begin
        round_position <= round_position + 3'd1;
      end
    end
  end

  assign issue_valid = next_valid;
  assign issue_slot = next_slot;
  assign issue_round_end = next_round_end;

  // stage 0 command select
  always_comb begin
    issue_lanes = 8'd0;
    issue_kind = KIND_MAC;
    issue_command_slot = next_slot;
    issue_address = next_address;
    issue_zero = next_zero;
    issue_shuffle = 1'b0;
    issue_gather = 1'b0;
    issue_last = 1'b0;

    if ((state == FRAME_ISSUE) & next_valid) begin
      issue_lanes = 8'hff;
      issue_gather = 1'b1;
      issue_last = next_last;
    end else if (emit_issue) begin
      issue_lanes = 8'd1 << emit_lane;
      issue_kind = KIND_READ;
      issue_command_slot = work_slot;
    end else if (clear_issue) begin
      issue_lanes = 8'hff;
      issue_kind = KIND_CLEAR;
      issue_command_slot = work_slot;
    end else if (mix_read_issue) begin
      issue_lanes = 8'd1 << mix_source[5:3];
      issue_kind = KIND_READ;
      issue_command_slot = mix_source[2:0];
    end else if (state == MIX_MAC) begin
      issue_lanes = 8'd1 << mix_destination[5:3];
      issue_command_slot = mix_destination[2:0];
      issue_address = op_data[24:16];
      issue_zero = op_data[32];
      issue_shuffle = 1'b1;
    end
  end

  // stage 0 register
  // only a stalled gather holds stage 0. no other command is issued while a
  // gather sits here, so the other engines never see the stall.
  assign stage_hold = stage_gather & gather_stall;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      stage_lanes <= '0;
      stage_gather <= 1'b0;
      stage_last <= 1'b0;
    end else if (!stage_hold) begin
      stage_lanes <= issue_lanes;
      stage_gather <= issue_gather;
      stage_last <= issue_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!stage_hold) begin
      stage_kind <= issue_kind;
      stage_slot <= issue_command_slot;
      stage_address <= issue_address;
      stage_zero <= issue_zero;
      stage_shuffle <= issue_shuffle;
      stage_unlock <= frame_last;
    end
  end

  assign command_valid = stage_lanes;
  assign command_hold = stage_hold;
  assign command_kind = stage_kind;
  assign command_slot = stage_slot;
  assign command_address = stage_address;
  assign command_zero = stage_zero;
  assign command_shuffle = stage_shuffle;

  // read result routing
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_emit <= '0;
      read_mix <= '0;
    end else begin
      read_emit <= {read_emit[3:0], emit_issue};
      read_mix <= {read_mix[3:0], mix_read_issue};
    end
  end

  always_ff @(posedge clk_core) begin
    read_lane <= {read_lane[3:0], mix_read_issue ? mix_source[5:3] : emit_lane};
    read_channel <= {read_channel[3:0], emit_lane, work_slot};
    read_destination <= {read_destination[3:0], mix_destination[5:3]};
  end

  assign result_reserve = emit_issue;
  assign result_write = read_emit[4];
  assign result_lane = read_lane[4];
  assign result_channel = read_channel[4];
  assign shuffle_load = {8{read_mix[4]}} & (8'd1 << read_destination[4]);
  assign shuffle_select = read_lane[4];

  // scoreboard
  // gathers count from their grant, a MIX from its source read. both retire
  // seven edges after the MAC leaves stage 0.
  assign stage_mac = (|stage_lanes) & (stage_kind == KIND_MAC);
  assign increment_valid = (stage_gather & gather_granted) | mix_read_issue;
  assign increment_lanes = stage_gather ? 8'hff : (8'd1 << mix_destination[5:3]);
  assign increment_slot = stage_gather ? stage_slot : mix_destination[2:0];

  avu_scoreboard u_scoreboard (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .increment_valid (increment_valid),
    .increment_lanes (increment_lanes),
    .increment_slot  (increment_slot),
    .retire_valid    (stage_mac & ~stage_hold),
    .retire_lanes    (stage_lanes),
    .retire_slot     (stage_slot),
    .entry_busy      (entry_busy),
    .idle            (scoreboard_idle)
  );

  // frame counters
  // frame_cycles runs from the open edge to the last accumulator write, which
  // lands ten edges after the last grant. a stall is counted one cycle late to
  // keep gather_stall off the 32-bit incrementer.
  assign frame_cycles_raised = frame_cycles + 32'd1;
  assign stall_cycles_raised = stall_cycles + 32'd1;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      frame_counting <= 1'b0;
      stall_seen <= 1'b0;
      write_wait <= 1'b0;
      frame_cycles <= '0;
      stall_cycles <= '0;
    end else if (frame_open) begin
      frame_counting <= 1'b1;
      stall_seen <= 1'b0;
      write_wait <= 1'b0;
      frame_cycles <= '0;
      stall_cycles <= '0;
    end else begin
      if (frame_counting) begin
        frame_cycles <= frame_cycles_raised;
      end

      stall_seen <= stage_hold;

      if (stall_seen) begin
        stall_cycles <= stall_cycles_raised;
      end

      if (frame_finish) begin
        frame_counting <= 1'b0;
      end else if (stage_last & gather_granted) begin
        write_wait <= 1'b1;
      end else if (write_wait & (write_countdown == 4'd0)) begin
        write_wait <= 1'b0;
        frame_counting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_countdown <= '0;
    end else if (stage_last & gather_granted) begin
      write_countdown <= WRITE_DELAY;
    end else if (write_countdown != 4'd0) begin
      write_countdown <= write_countdown - 4'd1;
    end
  end

  assign frame_active = frame_counting;
  assign engine_idle = (state == IDLE) & quiet & scoreboard_idle & result_empty & ~frame_counting;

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
      one_engine_issue: assert ($countones({(state == FRAME_ISSUE) & next_valid, emit_issue, clear_issue, mix_read_issue, state == MIX_MAC}) <= 1);
      hold_only_gather: assert (!gather_stall || stage_gather);
    end
  end

endmodule
