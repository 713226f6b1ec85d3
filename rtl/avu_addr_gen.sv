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

  logic [7:0][7:0] slot_offset;
  logic [7:0]      slot_pending;
  logic            first_round;
  logic            issue_load;
  logic [11:0]     selected_base;
  logic [7:0]      selected_offset;
  logic [11:0]     address_next;

  assign issue_load = issue_valid & ~gather_stall;

  function automatic logic [7:0] step_back(input logic [7:0] offset, input logic [7:0] length_code);
    step_back = (offset == 8'd0) ? length_code : offset - 8'd1;
  endfunction

  // offsets count in word pairs, one for each slot
  // A channel whose copy is still pending has no word of its own in the newest period, so its first tap reads the
  // word one period back, which is the value the copy will write, and its offset holds for the second tap. The
  // pending marks are taken at frame start, so they stay off the issue path.
  always_ff @(posedge clk_core) begin
    if (frame_start) begin
      slot_pending <= copy_pending;
      first_round <= 1'b1;
    end else if (issue_load & issue_round_end) begin
      first_round <= 1'b0;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [7:0] newest;

    assign newest = step_back(pair_pointer[slot / 2], pair_length_code[slot / 2]);

    always_ff @(posedge clk_core) begin
      if (frame_start) begin
        slot_offset[slot] <= copy_pending[slot] ? step_back(newest, pair_length_code[slot / 2]) : newest;
      end else if (issue_load & issue_round_end & ~(first_round & slot_pending[slot])) begin
        slot_offset[slot] <= step_back(slot_offset[slot], pair_length_code[slot / 2]);
      end
    end
  end

  assign selected_base = pair_base[issue_slot[2:1]];
  assign selected_offset = slot_offset[issue_slot];
  assign address_next = selected_base + {3'd0, selected_offset, issue_slot[0]};

  // issue register
  always_ff @(posedge clk_core) begin
    if (issue_load) begin
      lane_address <= address_next;
      lane_bank <= 8'd1 << address_next[11:9];
    end
  end

endmodule
