module avu #(
  parameter logic [7:0] REVISION = 8'd0
) (
  input  logic        clk_core,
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
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_reset;
  logic core_port_reset;
  logic reg_port_reset;
  logic reg_reset;

  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_ack;
  logic [31:0] access_read_data;

  logic        desc_write_valid;
  logic [5:0]  desc_write_index;
  logic [31:0] desc_write_data;
  logic        desc_write_hold;
  logic [5:0]  desc_read_index;
  logic [31:0] desc_read_data;

  logic        queue_valid;
  logic        queue_ready;
  logic [63:0] queue_data;
  logic [3:0]  queue_level;

  logic        engine_idle;
  logic        status_idle;
  logic        frame_active;
  logic        history_locked;
  logic        illegal_op;
  logic        fence_done;
  logic [31:0] frame_cycles;
  logic [31:0] stall_cycles;

  logic [7:0]  command_valid;
  logic        command_hold;
  logic [1:0]  command_kind;
  logic [2:0]  command_slot;
  logic [8:0]  command_address;
  logic        command_zero;
  logic        command_shuffle;

  logic        result_reserve;
  logic        result_write;
  logic [2:0]  result_lane;
  logic [5:0]  result_channel;
  logic        result_space;
  logic        result_empty;
  logic [7:0]  shuffle_load;
  logic [2:0]  shuffle_select;

  logic        table_start;
  logic [1:0]  table_cluster;
  logic [8:0]  table_address;
  logic [8:0]  table_beats_minus_one;
  logic        table_done;
  logic        table_write_valid;
  logic [3:0]  table_write_select;
  logic [8:0]  table_write_address;
  logic [63:0] table_beat_data;

  logic        issue_valid;
  logic [2:0]  issue_slot;
  logic        issue_round_end;
  logic        frame_start;
  logic        frame_window;
  logic        gather_stall;
  logic        gather_granted;
  logic        gather_valid;
  logic        advance_request;
  logic        advance_done;
  logic        pointer_advance;
  logic [63:0] copy_pending;
  logic        copies_pending;
  logic        history_clear_request;
  logic        history_clear_done;
  logic        sample_buffer_empty;

  logic [31:0][11:0] pair_base;
  logic [31:0][7:0]  pair_length_code;
  logic [31:0][7:0]  pair_pointer;
  logic [7:0][11:0]  lane_address;
  logic [7:0][7:0]   lane_bank;
  logic [7:0]        lane_grant;

  logic        side_valid;
  logic        side_write;
  logic        side_broadcast;
  logic [11:0] side_address;
  logic [31:0] side_write_data;
  logic        side_grant;

  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_address;
  logic [31:0]      bank_write_data;
  logic [7:0][31:0] bank_read_data;

  logic [255:0]     gather_data;
  logic [255:0]     strip_result;
  logic [255:0]     shuffle_data;
  logic [3:0]       cluster_reset;
  logic [3:0][31:0] lane_command;
  logic [3:0][63:0] lane_operand;
  logic [3:0][63:0] lane_result;
  logic [4:0][3:0]  scan_chain;

  // resets
  avu_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode    (test_mode),
    .reset        (core_reset),
    .reset_synced (core_port_reset)
  );

  avu_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode    (test_mode),
    .reset        (reg_reset),
    .reset_synced (reg_port_reset)
  );

  // register port and queue
  avu_reg_port u_reg_port (
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_n),
    .reg_reset         (reg_reset),
    .port_reset        (reg_port_reset),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_read_data  (access_read_data)
  );

  // the AVU is idle only once the copies of missing samples are done
  assign status_idle = engine_idle & ~copies_pending;

  avu_reg_file #(
    .REVISION (REVISION)
  ) u_reg_file (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .rst_reg_n         (rst_reg_n),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_read_data  (access_read_data),
    .desc_write_valid  (desc_write_valid),
    .desc_write_index  (desc_write_index),
    .desc_write_data   (desc_write_data),
    .desc_write_hold   (desc_write_hold),
    .desc_read_index   (desc_read_index),
    .desc_read_data    (desc_read_data),
    .queue_level       (queue_level),
    .engine_idle       (status_idle),
    .frame_active      (frame_active),
    .history_locked    (history_locked),
    .illegal_op        (illegal_op),
    .fence_done        (fence_done),
    .frame_cycles      (frame_cycles),
    .stall_cycles      (stall_cycles)
  );

  avu_op_queue u_op_queue (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .port_reset  (core_port_reset),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_data     (op_data),
    .queue_valid (queue_valid),
    .queue_ready (queue_ready),
    .queue_data  (queue_data),
    .queue_level (queue_level)
  );

  // sequencer
  avu_sequencer u_sequencer (
    .clk_core              (clk_core),
    .core_reset            (core_reset),
    .queue_valid           (queue_valid),
    .queue_data            (queue_data),
    .queue_ready           (queue_ready),
    .command_valid         (command_valid),
    .command_hold          (command_hold),
    .command_kind          (command_kind),
    .command_slot          (command_slot),
    .command_address       (command_address),
    .command_zero          (command_zero),
    .command_shuffle       (command_shuffle),
    .result_reserve        (result_reserve),
    .result_write          (result_write),
    .result_lane           (result_lane),
    .result_channel        (result_channel),
    .result_space          (result_space),
    .result_empty          (result_empty),
    .shuffle_load          (shuffle_load),
    .shuffle_select        (shuffle_select),
    .table_start           (table_start),
    .table_cluster         (table_cluster),
    .table_address         (table_address),
    .table_beats_minus_one (table_beats_minus_one),
    .table_done            (table_done),
    .issue_valid           (issue_valid),
    .issue_slot            (issue_slot),
    .issue_round_end       (issue_round_end),
    .frame_start           (frame_start),
    .gather_stall          (gather_stall),
    .gather_granted        (gather_granted),
    .advance_request       (advance_request),
    .advance_done          (advance_done),
    .history_clear_request (history_clear_request),
    .history_clear_done    (history_clear_done),
    .frame_window          (frame_window),
    .sample_buffer_empty   (sample_buffer_empty),
    .engine_idle           (engine_idle),
    .frame_active          (frame_active),
    .history_locked        (history_locked),
    .illegal_op            (illegal_op),
    .fence_done            (fence_done),
    .frame_cycles          (frame_cycles),
    .stall_cycles          (stall_cycles)
  );

  // gather
  avu_descriptors u_descriptors (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .frame_window     (frame_window),
    .copies_pending   (copies_pending),
    .pointer_advance  (pointer_advance),
    .desc_write_valid (desc_write_valid),
    .desc_write_index (desc_write_index),
    .desc_write_data  (desc_write_data),
    .desc_write_hold  (desc_write_hold),
    .desc_read_index  (desc_read_index),
    .desc_read_data   (desc_read_data),
    .pair_base        (pair_base),
    .pair_length_code (pair_length_code),
    .pair_pointer     (pair_pointer)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    avu_addr_gen u_addr_gen (
      .clk_core         (clk_core),
      .pair_base        (pair_base[4*lane+3:4*lane]),
      .pair_length_code (pair_length_code[4*lane+3:4*lane]),
      .pair_pointer     (pair_pointer[4*lane+3:4*lane]),
      .copy_pending     (copy_pending[8*lane+7:8*lane]),
      .frame_start      (frame_start),
      .issue_valid      (issue_valid),
      .issue_slot       (issue_slot),
      .issue_round_end  (issue_round_end),
      .gather_stall     (gather_stall),
      .lane_address     (lane_address[lane]),
      .lane_bank        (lane_bank[lane])
    );
  end

  avu_bank_arbiter u_bank_arbiter (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .issue_valid     (issue_valid),
    .lane_address    (lane_address),
    .lane_bank       (lane_bank),
    .gather_stall    (gather_stall),
    .gather_granted  (gather_granted),
    .lane_grant      (lane_grant),
    .side_valid      (side_valid),
    .side_write      (side_write),
    .side_broadcast  (side_broadcast),
    .side_address    (side_address),
    .side_write_data (side_write_data),
    .side_grant      (side_grant),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data)
  );

  avu_delay_memory u_delay_memory (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  avu_crossbar u_crossbar (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .lane_grant     (lane_grant),
    .lane_address   (lane_address),
    .gather_granted (gather_granted),
    .bank_read_data (bank_read_data),
    .gather_valid   (gather_valid),
    .gather_data    (gather_data)
  );

  avu_sample_in u_sample_in (
    .clk_core              (clk_core),
    .core_reset            (core_reset),
    .port_reset            (core_port_reset),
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

  // clusters and their strips
  avu_cluster_if u_strip0 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .command_valid   (command_valid[1:0]),
    .command_hold    (command_hold),
    .command_kind    (command_kind),
    .command_slot    (command_slot),
    .command_address (command_address),
    .command_zero    (command_zero),
    .command_shuffle (command_shuffle),
    .write_valid     (table_write_valid),
    .write_select    (table_write_select[0]),
    .write_address   (table_write_address),
    .beat_data       (table_beat_data),
    .gather_valid    (gather_valid),
    .gather_data     (gather_data[63:0]),
    .shuffle_data    (shuffle_data[63:0]),
    .strip_result    (strip_result[63:0]),
    .cluster_reset   (cluster_reset[0]),
    .lane_command    (lane_command[0]),
    .lane_operand    (lane_operand[0]),
    .lane_result     (lane_result[0])
  );

  avu_cluster u_cluster0 (
    .clk_core     (clk_core),
    .core_reset   (cluster_reset[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1]),
    .lane_command (lane_command[0]),
    .lane_operand (lane_operand[0]),
    .lane_result  (lane_result[0])
  );

  avu_cluster_if u_strip1 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .command_valid   (command_valid[3:2]),
    .command_hold    (command_hold),
    .command_kind    (command_kind),
    .command_slot    (command_slot),
    .command_address (command_address),
    .command_zero    (command_zero),
    .command_shuffle (command_shuffle),
    .write_valid     (table_write_valid),
    .write_select    (table_write_select[1]),
    .write_address   (table_write_address),
    .beat_data       (table_beat_data),
    .gather_valid    (gather_valid),
    .gather_data     (gather_data[127:64]),
    .shuffle_data    (shuffle_data[127:64]),
    .strip_result    (strip_result[127:64]),
    .cluster_reset   (cluster_reset[1]),
    .lane_command    (lane_command[1]),
    .lane_operand    (lane_operand[1]),
    .lane_result     (lane_result[1])
  );

  avu_cluster u_cluster1 (
    .clk_core     (clk_core),
    .core_reset   (cluster_reset[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2]),
    .lane_command (lane_command[1]),
    .lane_operand (lane_operand[1]),
    .lane_result  (lane_result[1])
  );

  avu_cluster_if u_strip2 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .command_valid   (command_valid[5:4]),
    .command_hold    (command_hold),
    .command_kind    (command_kind),
    .command_slot    (command_slot),
    .command_address (command_address),
    .command_zero    (command_zero),
    .command_shuffle (command_shuffle),
    .write_valid     (table_write_valid),
    .write_select    (table_write_select[2]),
    .write_address   (table_write_address),
    .beat_data       (table_beat_data),
    .gather_valid    (gather_valid),
    .gather_data     (gather_data[191:128]),
    .shuffle_data    (shuffle_data[191:128]),
    .strip_result    (strip_result[191:128]),
    .cluster_reset   (cluster_reset[2]),
    .lane_command    (lane_command[2]),
    .lane_operand    (lane_operand[2]),
    .lane_result     (lane_result[2])
  );

  avu_cluster u_cluster2 (
    .clk_core     (clk_core),
    .core_reset   (cluster_reset[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3]),
    .lane_command (lane_command[2]),
    .lane_operand (lane_operand[2]),
    .lane_result  (lane_result[2])
  );

  avu_cluster_if u_strip3 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .command_valid   (command_valid[7:6]),
    .command_hold    (command_hold),
    .command_kind    (command_kind),
    .command_slot    (command_slot),
    .command_address (command_address),
    .command_zero    (command_zero),
    .command_shuffle (command_shuffle),
    .write_valid     (table_write_valid),
    .write_select    (table_write_select[3]),
    .write_address   (table_write_address),
    .beat_data       (table_beat_data),
    .gather_valid    (gather_valid),
    .gather_data     (gather_data[255:192]),
    .shuffle_data    (shuffle_data[255:192]),
    .strip_result    (strip_result[255:192]),
    .cluster_reset   (cluster_reset[3]),
    .lane_command    (lane_command[3]),
    .lane_operand    (lane_operand[3]),
    .lane_result     (lane_result[3])
  );

  avu_cluster u_cluster3 (
    .clk_core     (clk_core),
    .core_reset   (cluster_reset[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4]),
    .lane_command (lane_command[3]),
    .lane_operand (lane_operand[3]),
    .lane_result  (lane_result[3])
  );

  // scan chains run through the clusters in series
  assign scan_chain[0] = scan_in[3:0];
  assign scan_out = {4'd0, scan_chain[4]};

  // lane shuffle and ports
  avu_lane_shuffle u_lane_shuffle (
    .clk_core       (clk_core),
    .scan_en        (scan_en),
    .shuffle_load   (shuffle_load),
    .shuffle_select (shuffle_select),
    .strip_result   (strip_result),
    .shuffle_data   (shuffle_data)
  );

  avu_sample_out u_sample_out (
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .port_reset         (core_port_reset),
    .scan_en            (scan_en),
    .result_reserve     (result_reserve),
    .result_write       (result_write),
    .result_lane        (result_lane),
    .result_channel     (result_channel),
    .strip_result       (strip_result),
    .result_space       (result_space),
    .result_empty       (result_empty),
    .sample_out_valid   (sample_out_valid),
    .sample_out_ready   (sample_out_ready),
    .sample_out_data    (sample_out_data),
    .sample_out_channel (sample_out_channel)
  );

  avu_table_load u_table_load (
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .port_reset           (core_port_reset),
    .scan_en              (scan_en),
    .load_start           (table_start),
    .load_cluster         (table_cluster),
    .load_address         (table_address),
    .load_beats_minus_one (table_beats_minus_one),
    .load_done            (table_done),
    .table_valid          (table_valid),
    .table_ready          (table_ready),
    .table_data           (table_data),
    .write_valid          (table_write_valid),
    .write_select         (table_write_select),
    .write_address        (table_write_address),
    .beat_data            (table_beat_data)
  );

  // checks
  // the flag takes an initial value instead of a reset, so that a random start
  // cannot turn the checks on before the first reset
  logic core_reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_reset_seen <= 1'b1;
    end
  end

  // frame_start follows advance_done combinationally, so the tap offsets must
  // never load in the cycle that moves the pointers
  // immediate form, because the formal harnesses read this file with its
  // assertions and their reader takes no concurrent property
  always_ff @(posedge clk_core) begin
    if (core_reset_seen && !core_reset) begin
      start_after_advance: assert (!frame_start || !pointer_advance);
    end
  end

endmodule
