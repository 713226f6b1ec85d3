module avu_addr_gen (
  input  logic             clk_core,
  input  logic [3:0][11:0] pair_base,
  input  logic [3:0][7:0]  pair_length_code,
  input  logic [3:0][7:0]  pair_pointer,
  input  logic [7:0]       copy_pending,
  input  logic             frame_start,
  input  logic             issue_valid,
  input  logic [2:0]       issue_slot,
  input  logic             issue_round_end,
  input  logic             gather_stall,
  output logic [11:0]      lane_address,
  output logic [7:0]       lane_bank
);

  logic [3:0][7:0] start_offset;
  logic [3:0][7:0] tap_offset;
  logic [3:0][7:0] back_offset;
  logic [3:0]      target_hit;
  logic [7:0]      slot_pending;
  logic            redirect;
  logic            issue_load;
  logic [11:0]     selected_base;
  logic [7:0]      selected_offset;
  logic [11:0]     address_next;

  assign issue_load = issue_valid & ~gather_stall;

  function automatic logic [7:0] step_back(input logic [7:0] offset, input logic [7:0] length_code);
    step_back = (offset == 8'd0) ? length_code : offset - 8'd1;
  endfunction

  // offsets count in word pairs
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign start_offset[pair] = step_back(pair_pointer[pair], pair_length_code[pair]);

    // back_offset and target_hit are taken with each load of the tap offset, so that the step back and the compare
    // with the descriptor's pointer stay off the issue path. The descriptor does not change within a FRAME.
    always_ff @(posedge clk_core) begin
      if (frame_start) begin
        tap_offset[pair] <= start_offset[pair];
        back_offset[pair] <= step_back(start_offset[pair], pair_length_code[pair]);
        target_hit[pair] <= 1'b1;
      end else if (issue_load & issue_round_end) begin
        tap_offset[pair] <= back_offset[pair];
        back_offset[pair] <= step_back(back_offset[pair], pair_length_code[pair]);
        target_hit[pair] <= back_offset[pair] == start_offset[pair];
      end
    end
  end

  // A channel whose copy is pending has no word of its own in the newest period, so every tap that reads that word
  // (the first, and any that wrap round the buffer to it) reads the word one period back, which is the value the
  // copy writes. The source word cannot change before the copy is made, because sample writes wait for the copies
  // and descriptor writes are held in the frame window. The marks are taken at frame start, so that the issue path
  // sees local flops.
  always_ff @(posedge clk_core) begin
    if (frame_start) begin
      slot_pending <= copy_pending;
    end
  end

  assign redirect = slot_pending[issue_slot] & target_hit[issue_slot[2:1]];
  assign selected_base = pair_base[issue_slot[2:1]];
  assign selected_offset = redirect ? back_offset[issue_slot[2:1]] : tap_offset[issue_slot[2:1]];
  assign address_next = selected_base + {3'd0, selected_offset, issue_slot[0]};

  // issue register
  always_ff @(posedge clk_core) begin
    if (issue_load) begin
      lane_address <= address_next;
      lane_bank <= 8'd1 << address_next[11:9];
    end
  end

endmodule
