module avu_sample_in (
  input  logic              clk_core,
  input  logic              core_reset,
  input  logic              port_reset,
  input  logic              scan_en,
  input  logic              sample_in_valid,
  output logic              sample_in_ready,
  input  logic [31:0]       sample_in_data,
  input  logic [5:0]        sample_in_channel,
  input  logic              frame_window,
  output logic              sample_buffer_empty,
  input  logic              advance_request,
  output logic              advance_done,
  input  logic              history_clear_request,
  output logic              history_clear_done,
  input  logic [31:0][11:0] pair_base,
  input  logic [31:0][7:0]  pair_length_code,
  input  logic [31:0][7:0]  pair_pointer,
  output logic              pointer_advance,
  output logic [63:0]       copy_pending,
  output logic              copies_pending,
  output logic              side_valid,
  output logic              side_write,
  output logic              side_broadcast,
  output logic [11:0]       side_address,
  output logic [31:0]       side_write_data,
  input  logic              side_grant,
  input  logic [7:0][31:0]  bank_read_data
);

  typedef enum logic {
    IDLE,
    CLEAR
  } engine_state_t;

  typedef enum logic [1:0] {
    PREPARE_IDLE,
    PREPARE_SELECT,
    PREPARE_ADDRESS,
    PREPARE_READY
  } prepare_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_WAIT,
    ACCESS_WRITE
  } access_state_t;

  engine_state_t  engine_state;
  prepare_state_t prepare_state;
  access_state_t  access_state;

  logic        port_valid;
  logic [31:0] port_data;
  logic [5:0]  port_channel;
  logic [11:0] port_address;
  logic [31:0] select_onehot;
  logic [11:0] select_base;
  logic [7:0]  select_length_code;
  logic [7:0]  select_pointer;
  logic        accept;
  logic        buffer_full;
  logic        clear_pending;
  logic        history_busy;

  logic [3:0][11:0] entry_address;
  logic [3:0][31:0] entry_data;
  logic [3:0][5:0]  entry_channel;
  logic [1:0]       write_slot;
  logic [1:0]       read_slot;
  logic [2:0]       buffer_count;
  logic [3:0]       buffer_count_next;
  logic             buffer_request;
  logic             buffer_pop;
  logic             buffer_empty;

  logic [63:0] written;
  logic [63:0] copy_pending_next;
  logic [63:0] copy_claimed;
  logic [63:0] copy_open;
  logic [5:0]  first_pending;

  logic        advance_pending;
  logic        advance_wanted;
  logic        engine_free;
  logic        copy_may_start;
  logic        copy_start;
  logic        clear_start;
  logic        clear_finish;
  logic        copy_finish;
  logic        copy_take;
  logic        access_free;
  logic [5:0]  copy_channel;
  logic [11:0] copy_base;
  logic [7:0]  copy_length_code;
  logic [7:0]  copy_target;
  logic [11:0] copy_read_address;
  logic [11:0] copy_write_address;
  logic [5:0]  access_channel;
  logic [11:0] access_read_address;
  logic [11:0] access_write_address;
  logic [2:0]  access_bank;
  logic [8:0]  clear_address;
  logic        clear_last;

  // port register
  assign history_busy = history_clear_request | clear_pending;
  assign sample_in_ready = ~port_reset & ~frame_window & ~history_busy & ~buffer_full & ~copy_may_start;
  assign accept = sample_in_valid & sample_in_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      port_data <= sample_in_data;
      port_channel <= sample_in_channel;
    end
  end

  // The descriptor select is decoded one edge early into a one-hot register: from the sample's channel when it is
  // accepted, and from the first channel to copy when a copy starts, so the port register's cycle holds only the
  // AND-OR select and the address adder. The select is read in two cycles only: the one after accept (port_valid,
  // the entry write) and PREPARE_SELECT, the one after copy_start. Sample input is closed whenever a copy may
  // start, so the two never fall in one cycle, and the copy engine borrows the sample's select.
  always_ff @(posedge clk_core) begin
    if (copy_start) begin
      select_onehot <= 32'(1) << first_pending[5:1];
    end else if (accept) begin
      select_onehot <= 32'(1) << sample_in_channel[5:1];
    end
  end

  // each bit is an OR over the 32 pairs, which synthesis builds as a balanced tree
  always_comb begin
    logic [31:0] base_terms [12];
    logic [31:0] length_terms [8];
    logic [31:0] pointer_terms [8];

    for (int pair = 0; pair < 32; pair++) begin
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        base_terms[bit_index][pair] = pair_base[pair][bit_index] & select_onehot[pair];
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        length_terms[bit_index][pair] = pair_length_code[pair][bit_index] & select_onehot[pair];
        pointer_terms[bit_index][pair] = pair_pointer[pair][bit_index] & select_onehot[pair];
      end
    end

    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      select_base[bit_index] = |base_terms[bit_index];
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      select_length_code[bit_index] = |length_terms[bit_index];
      select_pointer[bit_index] = |pointer_terms[bit_index];
    end
  end

  assign port_address = select_base + {3'd0, select_pointer, port_channel[0]};

  // write buffer
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [11:0] address;
    logic [31:0] data;
    logic [5:0]  channel;

    avu_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (port_valid & (write_slot == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= port_address;
      data <= port_data;
      channel <= port_channel;
    end

    assign entry_address[entry] = address;
    assign entry_data[entry] = data;
    assign entry_channel[entry] = channel;
  end

  // Sample writes wait for the copies of missing samples, because with a four-word buffer the next sample of a
  // channel takes the word that its copy reads. A CLEAR with history drops the copies, so it lets them through.
  assign buffer_request = (buffer_count != 3'd0) & (engine_state == IDLE) & (access_state == ACCESS_IDLE)
                        & (~copies_pending | history_busy);
  assign buffer_pop = buffer_request & side_grant;
  assign buffer_count_next = 4'(buffer_count) + 4'(port_valid) - 4'(buffer_pop);
  assign buffer_empty = ~port_valid & (buffer_count == 3'd0);
  assign sample_buffer_empty = buffer_empty;

  // the port register counts against the four entries so that it never waits
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_slot <= '0;
      read_slot <= '0;
      buffer_count <= '0;
      buffer_full <= 1'b0;
    end else begin
      write_slot <= write_slot + 2'(port_valid);
      read_slot <= read_slot + 2'(buffer_pop);
      buffer_count <= buffer_count_next[2:0];
      buffer_full <= (buffer_count_next + 4'(accept)) >= 4'd4;
    end
  end

  // written marks
  always_ff @(posedge clk_core) begin
    if (core_reset | clear_finish) begin
      written <= '1;
    end else if (pointer_advance) begin
      written <= '0;
    end else if (buffer_pop) begin
      written[entry_channel[read_slot]] <= 1'b1;
    end
  end

  // copies of missing samples
  // The advance leaves the channels without a sample pending, and a tap that reads the word of such a channel reads
  // the word one period back instead (avu_addr_gen). The copies start at the advance and take only banks that the
  // gathers leave idle, so a FRAME never waits for them, and the next advance waits until they are done.
  always_comb begin
    copy_pending_next = copy_pending;
    if (core_reset | clear_finish) begin
      copy_pending_next = '0;
    end else if (pointer_advance) begin
      copy_pending_next = ~written;
    end else if (copy_finish) begin
      copy_pending_next[access_channel] = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    copy_pending <= copy_pending_next;
    copies_pending <= |copy_pending_next;
  end

  // a channel is open while no stage holds it
  always_comb begin
    copy_claimed = '0;
    if (prepare_state != PREPARE_IDLE) begin
      copy_claimed[copy_channel] = 1'b1;
    end
    if (access_state != ACCESS_IDLE) begin
      copy_claimed[access_channel] = 1'b1;
    end
  end

  assign copy_open = copy_pending & ~copy_claimed;

  always_comb begin
    first_pending = '0;
    for (int channel = 63; channel >= 0; channel--) begin
      if (copy_open[channel]) begin
        first_pending = 6'(channel);
      end
    end
  end

  // copy, advance and clear engine
  // A copy is prepared (descriptor select, target and addresses) while the one before it reads and writes, so the
  // side port can take a copy every three cycles.
  assign engine_free = (engine_state == IDLE) & (prepare_state == PREPARE_IDLE) & (access_state == ACCESS_IDLE)
                     & buffer_empty;
  assign advance_wanted = advance_request | advance_pending;
  assign pointer_advance = advance_wanted & engine_free & ~copies_pending;
  assign access_free = (access_state == ACCESS_IDLE) | copy_finish;
  assign copy_take = (prepare_state == PREPARE_READY) & access_free;
  // Sample input closes in every cycle in which a copy may start, which follows from registers alone. Whether a copy
  // prepared in PREPARE_READY starts also depends on the bank grant of the access before it, and that grant comes
  // back from the bank arbiter through the address compare, too late for the ready output's budget.
  assign copy_may_start = (|copy_open) & ~history_busy & (engine_state == IDLE)
                        & ((prepare_state == PREPARE_IDLE) | (prepare_state == PREPARE_READY));
  assign copy_start = copy_may_start & ((prepare_state == PREPARE_IDLE) | copy_take);
  assign clear_start = history_busy & engine_free & ~advance_wanted;
  assign copy_finish = (access_state == ACCESS_WRITE) & side_grant;
  assign clear_finish = (engine_state == CLEAR) & side_grant & clear_last;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      engine_state <= IDLE;
      prepare_state <= PREPARE_IDLE;
      access_state <= ACCESS_IDLE;
      advance_pending <= 1'b0;
      clear_pending <= 1'b0;
      advance_done <= 1'b0;
      history_clear_done <= 1'b0;
    end else begin
      advance_pending <= advance_wanted & ~pointer_advance;
      clear_pending <= history_busy & ~clear_finish;
      advance_done <= pointer_advance;
      history_clear_done <= clear_finish;

      if (clear_start) begin
        engine_state <= CLEAR;
      end else if (clear_finish) begin
        engine_state <= IDLE;
      end

      case (prepare_state)
        PREPARE_IDLE: begin
          if (copy_start) begin
            prepare_state <= PREPARE_SELECT;
          end
        end
        PREPARE_SELECT: begin
          prepare_state <= PREPARE_ADDRESS;
        end
        PREPARE_ADDRESS: begin
          prepare_state <= PREPARE_READY;
        end
        PREPARE_READY: begin
          if (copy_take) begin
            prepare_state <= copy_start ? PREPARE_SELECT : PREPARE_IDLE;
          end
        end
        default: begin
          prepare_state <= PREPARE_IDLE;
        end
      endcase

      // a gather can take the bank's read register after the write's first cycle, so a write that waits reads again
      case (access_state)
        ACCESS_IDLE: begin
          if (copy_take) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          if (side_grant) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          access_state <= ACCESS_WRITE;
        end
        ACCESS_WRITE: begin
          if (copy_take) begin
            access_state <= ACCESS_READ;
          end else if (side_grant) begin
            access_state <= ACCESS_IDLE;
          end else begin
            access_state <= ACCESS_READ;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  function automatic logic [7:0] step_back(input logic [7:0] offset, input logic [7:0] length_code);
    step_back = (offset == 8'd0) ? length_code : offset - 8'd1;
  endfunction

  // target is the last period's word, one step behind the advanced pointer, and source is one period before it
  always_ff @(posedge clk_core) begin
    if (copy_start) begin
      copy_channel <= first_pending;
    end

    if (prepare_state == PREPARE_SELECT) begin
      copy_base <= select_base;
      copy_length_code <= select_length_code;
      copy_target <= step_back(select_pointer, select_length_code);
    end

    if (prepare_state == PREPARE_ADDRESS) begin
      copy_read_address <= copy_base + {3'd0, step_back(copy_target, copy_length_code), copy_channel[0]};
      copy_write_address <= copy_base + {3'd0, copy_target, copy_channel[0]};
    end

    if (copy_take) begin
      access_channel <= copy_channel;
      access_read_address <= copy_read_address;
      access_write_address <= copy_write_address;
    end

    if ((access_state == ACCESS_READ) & side_grant) begin
      access_bank <= access_read_address[11:9];
    end

    // clear_last marks the last address one edge ahead, so that the bank grant reaches the written flags through
    // one gate rather than through the address compare
    if (clear_start) begin
      clear_address <= '0;
      clear_last <= 1'b0;
    end else if ((engine_state == CLEAR) & side_grant) begin
      clear_address <= clear_address + 9'd1;
      clear_last <= clear_address == 9'd510;
    end
  end

  // side port
  always_comb begin
    side_valid = buffer_request;
    side_write = 1'b1;
    side_broadcast = 1'b0;
    side_address = entry_address[read_slot];
    side_write_data = entry_data[read_slot];

    if (access_state == ACCESS_READ) begin
      side_valid = 1'b1;
      side_write = 1'b0;
      side_address = access_read_address;
    end else if (access_state == ACCESS_WRITE) begin
      side_valid = 1'b1;
      side_address = access_write_address;
      side_write_data = bank_read_data[access_bank];
    end else if (engine_state == CLEAR) begin
      side_valid = 1'b1;
      side_broadcast = 1'b1;
      side_address = {3'd0, clear_address};
      side_write_data = '0;
    end

    // the buffer count and engine state clear only at the edge after core_reset
    // rises, so a request left from before the reset is blocked here
    if (core_reset) begin
      side_valid = 1'b0;
    end
  end

endmodule
