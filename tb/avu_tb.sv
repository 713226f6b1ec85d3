`timescale 1ns/1ps

module avu_tb #(
  parameter logic [7:0] REVISION = 8'd0
);

  localparam int STIM_WORDS = 65536;
  localparam int RESULT_WORDS = 16384;
  localparam int MAX_ERRORS = 8;
  localparam int STALL_LIMIT = 40000;
  localparam int POLL_LIMIT = 2000;
  localparam int KEEP_CYCLES = 30;
  localparam real REG_PERIOD = 20.0;

  // stimulus commands
  localparam logic [7:0] CMD_END = 8'h00;
  localparam logic [7:0] CMD_OP = 8'h01;
  localparam logic [7:0] CMD_SAMPLE = 8'h02;
  localparam logic [7:0] CMD_BEAT = 8'h03;
  localparam logic [7:0] CMD_REG = 8'h04;
  localparam logic [7:0] CMD_WAIT_SAMPLES = 8'h11;
  localparam logic [7:0] CMD_WAIT_REGS = 8'h13;
  localparam logic [7:0] CMD_WAIT_RESULTS = 8'h14;
  localparam logic [7:0] CMD_WAIT_CYCLES = 8'h15;
  localparam logic [7:0] CMD_WAIT_CLOSED = 8'h16;
  localparam logic [7:0] CMD_WAIT_EDGE = 8'h17;
  localparam logic [7:0] CMD_OUT_READY = 8'h20;
  localparam logic [7:0] CMD_MARK_OP = 8'h21;
  localparam logic [7:0] CMD_MARK_RESULT = 8'h22;
  localparam logic [7:0] CMD_FIGURE = 8'h23;
  localparam logic [7:0] CMD_ANCHOR = 8'h24;
  localparam logic [7:0] CMD_RESET_CORE = 8'h30;
  localparam logic [7:0] CMD_RESET_REG = 8'h31;
  localparam logic [7:0] CMD_RESET_BOTH = 8'h32;
  localparam logic [7:0] CMD_NOTE = 8'h40;

  // register access kinds
  localparam int REG_EQUAL = 0;
  localparam int REG_RANGE = 1;
  localparam int REG_POLL = 2;
  localparam int REG_BELOW_FIGURE = 3;

  localparam logic [7:0] REG_REVISION = 8'h06;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic op_valid = 1'b0;
  logic op_ready;
  logic [63:0] op_data = '0;
  logic sample_in_valid = 1'b0;
  logic sample_in_ready;
  logic [31:0] sample_in_data = '0;
  logic [5:0] sample_in_channel = '0;
  logic sample_out_valid;
  logic sample_out_ready = 1'b0;
  logic [31:0] sample_out_data;
  logic [5:0] sample_out_channel;
  logic table_valid = 1'b0;
  logic table_ready;
  logic [63:0] table_data = '0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  // Gate-level netlists have no REVISION parameter, and the sign-off bench may not override one. The parameter
  // therefore reaches the RTL only in builds that define REVISION_PARAMETER, and other builds expect its default of 0.
`ifdef REVISION_PARAMETER
  avu #(.REVISION(REVISION)) dut (
`else
  avu dut (
`endif
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_data           (op_data),
    .sample_in_valid   (sample_in_valid),
    .sample_in_ready   (sample_in_ready),
    .sample_in_data    (sample_in_data),
    .sample_in_channel (sample_in_channel),
    .sample_out_valid  (sample_out_valid),
    .sample_out_ready  (sample_out_ready),
    .sample_out_data   (sample_out_data),
    .sample_out_channel(sample_out_channel),
    .table_valid       (table_valid),
    .table_ready       (table_ready),
    .table_data        (table_data),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  typedef struct packed {
    logic write;
    logic [2:0] kind;
    logic held;
    logic not_held;
    logic keep;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] high;
  } reg_access_t;

  // run setup
  string test_name;
  int unsigned seed = 1;
  real period_ns = 8.68;
  real core_phase = 1.3;
  real reg_phase = 7.9;
  logic [127:0] stim [0:STIM_WORDS-1];
  logic [40:0] expected [0:RESULT_WORDS-1];
  int result_total;
  int errors = 0;

  // core domain state
  longint core_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit core_was_low = 1'b0;
  bit core_started = 1'b0;
  bit core_reset_window = 1'b0;
  real core_fall_time = -1.0;

  logic s_op_ready = 1'b0;
  logic s_sample_in_ready = 1'b0;
  logic s_table_ready = 1'b0;
  logic s_sample_out_valid = 1'b0;
  logic [31:0] s_sample_out_data = '0;
  logic [5:0] s_sample_out_channel = '0;
  logic last_out_valid = 1'b0;
  logic last_out_taken = 1'b0;
  logic [37:0] last_out_word = '0;

  logic [63:0] op_queue [$];
  logic [7:0] op_flags [$];
  logic [37:0] sample_queue [$];
  logic [63:0] beat_queue [$];

  int ops_pushed = 0;
  int ops_accepted = 0;
  int result_index = 0;
  int result_segment_end = RESULT_WORDS;
  int window_transfers = 0;
  longint last_sample_edge = -1000;
  longint last_progress = 0;
  int ready_mode = 0;
  int ready_percent = 100;

  int mark_op_index = -1;
  longint mark_op_edge = -1;
  int mark_result_index = -1;
  longint mark_result_edge = -1;
  longint last_figure = 0;
  longint worst_frame = -1;

  int anchor_index = -1;
  longint anchor_edge = -1;
  int edge_op_index = -1;
  longint edge_op_edge = -1;

  logic [63:0] window_ops [$];
  logic [37:0] window_samples [$];
  logic [63:0] window_beats [$];
  reg_access_t window_reg [$];

  bit first_check = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  // register domain state
  int reg_low_edges = 0;
  int reg_high_edges = 1000;
  bit reg_was_low = 1'b0;
  bit reg_started = 1'b0;

  logic s_reg_ack = 1'b0;
  logic [31:0] s_reg_rdata = '0;

  reg_access_t reg_queue [$];
  int reg_state = 0;
  int reg_hold_cycles = 0;
  int reg_started_count = 0;
  real reg_start_time = 0.0;
  bit reg_start_in_core_reset = 1'b0;
  int poll_count = 0;
  logic [31:0] reg_first_rdata = '0;
  bit reg_abandon_early = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ns core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit core_blocked();
    return (!rst_core_n && core_low_edges >= 3) || (rst_core_n && core_high_edges <= 2);
  endfunction

  function automatic bit core_discard();
    return !rst_core_n && core_low_edges <= 2;
  endfunction

  function automatic bit reg_blocked();
    return (!rst_reg_n && reg_low_edges >= 3) || (rst_reg_n && reg_high_edges <= 2);
  endfunction

  // clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0) random_state = 1;
    fork
      begin
        #(core_phase);
        forever begin
          clk_core = 1'b1;
          #(period_ns / 2.0);
          clk_core = 1'b0;
          #(period_ns / 2.0);
        end
      end
      begin
        #(reg_phase);
        forever begin
          clk_reg = 1'b1;
          #(REG_PERIOD / 2.0);
          clk_reg = 1'b0;
          #(REG_PERIOD / 2.0);
        end
      end
    join_none
  end

  // sampling points, half a period after each driving edge
  always @(negedge clk_core) begin
    s_op_ready = op_ready;
    s_sample_in_ready = sample_in_ready;
    s_table_ready = table_ready;
    s_sample_out_valid = sample_out_valid;
    s_sample_out_data = sample_out_data;
    s_sample_out_channel = sample_out_channel;
  end

  always @(negedge clk_reg) begin
    s_reg_ack = reg_ack;
    s_reg_rdata = reg_rdata;
  end

  // core domain edge
  always @(posedge clk_core) begin
    bit transfer;
    core_cycle++;

    if (!rst_core_n) begin
      core_low_edges = core_was_low ? core_low_edges + 1 : 1;
      core_high_edges = 0;
    end else if (core_high_edges < 1000) begin
      core_high_edges++;
    end
    core_was_low = !rst_core_n;
    if (core_low_edges >= 3) core_started = 1'b1;
    if (rst_core_n && core_high_edges == 2) core_reset_window = 1'b0;

    if (core_blocked()) begin
      if (core_started && (s_op_ready || s_sample_in_ready || s_table_ready || s_sample_out_valid))
        fail($sformatf("core domain in reset but op_ready=%0b sample_in_ready=%0b table_ready=%0b sample_out_valid=%0b (Resets: every ready and valid output is low)",
                       s_op_ready, s_sample_in_ready, s_table_ready, s_sample_out_valid));
      last_out_valid = 1'b0;
    end else if (core_started) begin
      if (first_check && rst_core_n && core_high_edges == 3) begin
        first_check = 1'b0;
        if (op_valid && !s_op_ready)
          fail("op_ready low at the third edge after rst_core_n rose (Resets: the first transfer can complete at the third edge)");
        if (sample_in_valid && !s_sample_in_ready)
          fail("sample_in_ready low at the third edge after rst_core_n rose (Delay lines and samples: sample input is closed only in the listed cases)");
        if (op_valid || sample_in_valid)
          $display("note: first transfers after the core reset at edge 3: op %0b, sample %0b", op_valid && s_op_ready, sample_in_valid && s_sample_in_ready);
      end

      // operations
      if (op_valid && s_op_ready) begin
        last_progress = core_cycle;
        if (core_discard()) begin
          window_transfers++;
          $display("note: operation %016h transferred at edge %0d after rst_core_n fell", op_data, core_low_edges);
          void'(op_queue.pop_front());
          void'(op_flags.pop_front());
        end else begin
          if (op_flags[0][0] && core_cycle != last_sample_edge + 1)
            fail($sformatf("operation %016h accepted %0d edges after the last sample, the case needs exactly 1", op_data, core_cycle - last_sample_edge));
          if (ops_accepted == mark_op_index) mark_op_edge = core_cycle;
          if (ops_accepted == anchor_index) anchor_edge = core_cycle;
          if (ops_accepted == edge_op_index && core_cycle != edge_op_edge)
            fail($sformatf("operation %016h accepted at edge %0d after the anchor, the case needs edge %0d",
                           op_data, core_cycle - anchor_edge, edge_op_edge - anchor_edge));
          void'(op_queue.pop_front());
          void'(op_flags.pop_front());
          ops_accepted++;
        end
      end

      // samples
      if (sample_in_valid && s_sample_in_ready) begin
        last_progress = core_cycle;
        void'(sample_queue.pop_front());
        if (core_discard()) begin
          window_transfers++;
          $display("note: sample %08h for channel %0d transferred at edge %0d after rst_core_n fell",
                   sample_in_data, sample_in_channel, core_low_edges);
        end else begin
          last_sample_edge = core_cycle;
        end
      end

      // table beats
      if (table_valid && s_table_ready) begin
        last_progress = core_cycle;
        void'(beat_queue.pop_front());
        if (core_discard()) begin
          window_transfers++;
          $display("note: table beat %016h transferred at edge %0d after rst_core_n fell", table_data, core_low_edges);
        end
      end

      // results
      if (last_out_valid && !last_out_taken) begin
        if (!s_sample_out_valid)
          fail($sformatf("sample_out_valid fell before its transfer, channel %0d data %08h (Results: valid stays high until the transfer completes)",
                         last_out_word[37:32], last_out_word[31:0]));
        else if ({s_sample_out_channel, s_sample_out_data} != last_out_word)
          fail($sformatf("sample_out changed before its transfer: %0d/%08h then %0d/%08h (Results: stable data until the transfer completes)",
                         last_out_word[37:32], last_out_word[31:0], s_sample_out_channel, s_sample_out_data));
      end
      transfer = s_sample_out_valid && sample_out_ready;
      if (transfer) begin
        last_progress = core_cycle;
        if (result_index >= result_segment_end || !expected[result_index][40])
          fail($sformatf("unexpected result on sample_out: channel %0d data %08h (Results: results leave in the order EMIT names them)",
                         s_sample_out_channel, s_sample_out_data));
        else if ({s_sample_out_channel, s_sample_out_data} != expected[result_index][37:0])
          fail($sformatf("result %0d on sample_out: expected channel %0d data %08h, seen channel %0d data %08h",
                         result_index, expected[result_index][37:32], expected[result_index][31:0],
                         s_sample_out_channel, s_sample_out_data));
        if (result_index == mark_result_index) mark_result_edge = core_cycle;
        result_index++;
      end
      last_out_valid = s_sample_out_valid;
      last_out_taken = transfer;
      last_out_word = {s_sample_out_channel, s_sample_out_data};
    end

    // stimulus given in the discard window is dropped at its second edge
    if (!rst_core_n && core_low_edges == 2) begin
      op_queue.delete();
      op_flags.delete();
      sample_queue.delete();
      beat_queue.delete();
    end

    #1;
    op_valid = op_queue.size() != 0;
    op_data = op_valid ? op_queue[0] : '0;
    sample_in_valid = sample_queue.size() != 0;
    {sample_in_channel, sample_in_data} = sample_in_valid ? sample_queue[0] : '0;
    table_valid = beat_queue.size() != 0;
    table_data = table_valid ? beat_queue[0] : '0;
    case (ready_mode)
      0: sample_out_ready = core_started;
      1: sample_out_ready = core_started && (next_random() % 100 < ready_percent);
      default: sample_out_ready = 1'b0;
    endcase
  end

  // register domain edge
  always @(posedge clk_reg) begin
    reg_access_t access;

    if (!rst_reg_n) begin
      reg_low_edges = reg_was_low ? reg_low_edges + 1 : 1;
      reg_high_edges = 0;
    end else if (reg_high_edges < 1000) begin
      reg_high_edges++;
    end
    reg_was_low = !rst_reg_n;
    if (reg_low_edges >= 3) reg_started = 1'b1;

    if (reg_blocked()) begin
      if (reg_started && s_reg_ack)
        fail("register domain in reset but reg_ack is high (Resets: every acknowledge output is low)");
    end else if (reg_started) begin
      case (reg_state)
        0: begin
          if (s_reg_ack && rst_reg_n)
            fail("reg_ack high with no access in progress (Registers: the AVU raises reg_ack when an access is done)");
        end
        1: begin
          if (s_reg_ack) begin
            access = reg_queue[0];
            last_progress = core_cycle;
            reg_first_rdata = s_reg_rdata;
            check_register(access, s_reg_rdata);
            reg_hold_cycles = (reg_started_count % 3 == 0) ? 2 : 0;
            reg_state = 2;
          end
        end
        2: begin
          access = reg_queue[0];
          if (!s_reg_ack)
            fail("reg_ack fell while reg_req was high (Registers: the host lowers reg_req, then the AVU lowers reg_ack)");
          else if (!access.write && s_reg_rdata != reg_first_rdata)
            fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack and reg_req were high (Registers: valid until reg_req falls)",
                           reg_first_rdata, s_reg_rdata));
          if (reg_hold_cycles > 0) reg_hold_cycles--;
        end
        3: begin
          if (!s_reg_ack) begin
            last_progress = core_cycle;
            void'(reg_queue.pop_front());
            reg_state = 0;
          end
        end
        4: begin
          if (s_reg_ack)
            fail("reg_ack rose for a request held high through a register reset (Registers: an access starts on a rising edge of reg_req only)");
          if (rst_reg_n && reg_high_edges >= KEEP_CYCLES) begin
            last_progress = core_cycle;
            reg_state = 3;
          end
        end
        default: ;
      endcase
    end

    // the host holds reg_req until the port is in reset, then forgets the access,
    // or keeps it high through the reset and for a while after to see that it is not started again,
    // or gives the access up at the first edge after the pin falls
    if (!rst_reg_n && reg_low_edges == 1 && reg_abandon_early && reg_state != 0 && reg_state != 4) begin
      $display("note: host lowers reg_req after the first edge of the register reset at %0.1f ns, access to %02h in state %0d",
               $realtime, reg_queue[0].addr, reg_state);
      void'(reg_queue.pop_front());
      reg_state = 0;
    end
    if (!rst_reg_n && reg_low_edges == 2 && reg_state != 0 && reg_state != 4) begin
      $display("note: register reset abandons the access to %02h in state %0d", reg_queue[0].addr, reg_state);
      if (reg_queue[0].keep && reg_state == 1) begin
        reg_state = 4;
      end else begin
        void'(reg_queue.pop_front());
        reg_state = 0;
      end
    end

    #1;
    if (reg_state == 4) begin
      reg_req = 1'b1;
    end else if (!rst_reg_n && reg_was_low && (reg_low_edges >= 2 || reg_abandon_early) || rst_reg_n && reg_high_edges < 2) begin
      reg_req = 1'b0;
    end else if (rst_reg_n && reg_state == 0 && reg_queue.size() != 0 && reg_started) begin
      access = reg_queue[0];
      reg_write = access.write;
      reg_addr = access.addr;
      reg_wdata = access.write ? access.wdata : next_random();
      reg_req = 1'b1;
      reg_start_time = $realtime;
      reg_start_in_core_reset = core_reset_window;
      reg_started_count++;
      reg_state = 1;
    end else if (reg_state == 2 && reg_hold_cycles == 0 || reg_state == 3) begin
      reg_req = 1'b0;
      reg_state = 3;
    end
  end

  task automatic check_register(input reg_access_t access, input logic [31:0] value);
    string name;
    name = $sformatf("register %02h", access.addr);

    if (reg_start_in_core_reset) begin
      if (core_reset_window)
        fail($sformatf("%s acknowledged while the core domain is in reset (Resets: an access waiting for the core is performed after the reset ends)", name));
      else
        $display("note: %s, started %0.1f ns after rst_core_n fell, acknowledged after the core reset", name, reg_start_time - core_fall_time);
    end
    if (access.held && !s_sample_in_ready)
      fail($sformatf("descriptor write %s acknowledged while a FRAME closes sample input (Registers: the write is held)", name));
    if (access.not_held && s_sample_in_ready)
      fail($sformatf("read of %s was not acknowledged while the FRAME ran (Registers: reads are never held)", name));
    if (access.write) return;

    case (int'(access.kind))
      REG_EQUAL: begin
        // the case files are generated for revision 0, so REVISION is judged against the parameter
        if (access.addr == REG_REVISION) begin
          if (value != {24'd0, REVISION})
            fail($sformatf("read of %s: expected REVISION %02h in bits 7:0 and 0 above, seen %08h (Registers: REVISION)",
                           name, REVISION, value));
        end else if ((value & access.mask) != (access.value & access.mask))
          fail($sformatf("read of %s: expected %08h under mask %08h, seen %08h", name, access.value, access.mask, value));
      end
      REG_RANGE: begin
        $display("note: %s reads %0d", name, value);
        if (value < access.value || value > access.high)
          fail($sformatf("read of %s: expected %0d to %0d, seen %0d", name, access.value, access.high, value));
      end
      REG_BELOW_FIGURE: begin
        $display("note: %s reads %0d, last figure %0d", name, value, last_figure);
        if (value < access.value || longint'(value) > last_figure)
          fail($sformatf("read of %s: expected %0d to %0d, seen %0d", name, access.value, last_figure, value));
      end
      REG_POLL: begin
        if ((value & access.mask) == (access.value & access.mask)) begin
          poll_count = 0;
        end else if (poll_count == POLL_LIMIT) begin
          fail($sformatf("%s polled %0d times without reading %08h under mask %08h, last read %08h",
                         name, POLL_LIMIT, access.value, access.mask, value));
          poll_count = 0;
        end else begin
          poll_count++;
          reg_queue.insert(1, access);
        end
      end
      default: ;
    endcase
  endtask

  // revision read before and after a write of the inverse
  task automatic check_revision();
    reg_access_t access;
    access = '0;
    access.kind = 3'(REG_EQUAL);
    access.addr = REG_REVISION;
    access.mask = '1;
    reg_queue.push_back(access);
    access.write = 1'b1;
    access.wdata = ~{24'd0, REVISION};
    reg_queue.push_back(access);
    access.write = 1'b0;
    reg_queue.push_back(access);
    while (reg_queue.size() != 0) begin
      wait_core(1);
      stall_check("the REVISION accesses");
    end
  endtask

  // waiting
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #0.5;
  endtask

  task automatic stall_check(input string what);
    if (core_cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("watchdog: no progress for %0d cycles while waiting for %s (ops %0d/%0d, samples left %0d, beats left %0d, results %0d of %0d, register accesses left %0d)",
                     STALL_LIMIT, what, ops_accepted, ops_pushed, sample_queue.size(), beat_queue.size(),
                     result_index, result_total, reg_queue.size()));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // resets
  task automatic core_reset(input int low_cycles, input int next_result, input logic [7:0] flags);
    op_queue = window_ops;
    op_flags.delete();
    foreach (window_ops[i]) op_flags.push_back(8'h00);
    sample_queue = window_samples;
    beat_queue = window_beats;
    window_ops.delete();
    window_samples.delete();
    window_beats.delete();
    result_segment_end = next_result;

    #0.5;
    rst_core_n = 1'b0;
    core_fall_time = $realtime;
    core_reset_window = 1'b1;
    window_transfers = 0;
    foreach (window_reg[i]) reg_queue.push_back(window_reg[i]);
    window_reg.delete();
    repeat (low_cycles) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    $display("note: core reset ends at cycle %0d, %0d transfers in the discard window", core_cycle, window_transfers);
    result_index = next_result;
    result_segment_end = RESULT_WORDS;
    first_check = flags[0];
    last_progress = core_cycle;
  endtask

  // flag 0 gives the access up at the first edge, flag 1 places the fall a number of cycles after reg_req rises
  task automatic reg_reset(input int low_cycles, input logic [7:0] flags, input int after_request);
    if (flags[1]) begin
      while (reg_state == 0) begin
        @(posedge clk_reg);
        #2;
        stall_check("a register access before the reset");
      end
      repeat (after_request) @(posedge clk_reg);
    end else begin
      @(posedge clk_reg);
    end
    #1;
    reg_abandon_early = flags[0];
    rst_reg_n = 1'b0;
    repeat (low_cycles) @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    reg_abandon_early = 1'b0;
    last_progress = core_cycle;
  endtask

  // both pins at their minimum low time, in an order and at offsets drawn from the seed,
  // a chosen number of half clk_reg cycles after a register access has started
  task automatic both_reset(input int half_cycles, input int next_result);
    real core_delay;
    real reg_delay;
    if (half_cycles != 16'hFFFF) begin
      while (reg_state == 0) begin
        wait_core(1);
        stall_check("a register access before the resets");
      end
      #(half_cycles * REG_PERIOD / 2.0 + (next_random() % 1000) / 100.0);
    end
    core_delay = (next_random() % 3000) / 100.0;
    reg_delay = (next_random() % 3000) / 100.0;
    core_delay = clear_of_edges(core_delay, core_phase, period_ns);
    reg_delay = clear_of_edges(reg_delay, reg_phase, REG_PERIOD);
    $display("note: both resets, core pin falls after %0.2f ns and register pin after %0.2f ns", core_delay, reg_delay);
    result_segment_end = next_result;
    fork
      begin
        #(core_delay);
        rst_core_n = 1'b0;
        core_fall_time = $realtime;
        core_reset_window = 1'b1;
        #(4.0 * period_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(reg_delay);
        rst_reg_n = 1'b0;
        $display("note: rst_reg_n falls with the register access in phase %0d", reg_state);
        #(4.0 * REG_PERIOD);
        rst_reg_n = 1'b1;
      end
    join
    @(posedge clk_core);
    #0.5;
    result_index = next_result;
    result_segment_end = RESULT_WORDS;
    last_progress = core_cycle;
  endtask

  function automatic real clear_of_edges(input real delay, input real phase, input real period);
    real position;
    position = $realtime + delay - phase;
    position = position - period * $floor(position / period);
    if (position < 0.4 || position > period - 0.4) return delay + 0.8;
    if (position > period / 2.0 - 0.4 && position < period / 2.0 + 0.4) return delay + 0.8;
    return delay;
  endfunction

  // stimulus
  initial begin
    int index;
    logic [127:0] word;
    logic [7:0] command;
    logic [7:0] flags;
    logic [15:0] argument;
    logic [31:0] value;
    logic [63:0] data;
    reg_access_t access;
    longint deadline;

    for (int i = 0; i < STIM_WORDS; i++) stim[i] = '0;
    for (int i = 0; i < RESULT_WORDS; i++) expected[i] = '0;
    #0;
    $readmemh($sformatf("tests/cases/%s_stim.hex", test_name), stim);
    $readmemh($sformatf("tests/cases/%s_results.hex", test_name), expected);
    result_total = 0;
    while (result_total < RESULT_WORDS && expected[result_total][40]) result_total++;
    if (stim[0][127:120] == CMD_END) begin
      $display("BENCH FAIL no stimulus for test %s", test_name);
      $finish;
    end
    $display("note: test %s, seed %0d, clk_core period %0.3f ns, revision %02h, %0d results expected",
             test_name, seed, period_ns, REVISION, result_total);

    // power-on reset, both pins low from the start
    repeat (6) @(posedge clk_reg);
    #3.1;
    rst_core_n = 1'b1;
    #7.3;
    rst_reg_n = 1'b1;
    wait_core(4);

    index = 0;
    forever begin
      word = stim[index];
      command = word[127:120];
      flags = word[119:112];
      argument = word[111:96];
      value = word[95:64];
      data = word[63:0];
      index++;
      stall_check($sformatf("stimulus word %0d", index - 1));

      case (command)
        CMD_END: break;
        CMD_OP: begin
          if (flags[7]) window_ops.push_back(data);
          else begin
            op_queue.push_back(data);
            op_flags.push_back(flags);
            ops_pushed++;
          end
        end
        CMD_SAMPLE: begin
          if (flags[7]) window_samples.push_back({argument[5:0], data[31:0]});
          else sample_queue.push_back({argument[5:0], data[31:0]});
        end
        CMD_BEAT: begin
          if (flags[7]) window_beats.push_back(data);
          else beat_queue.push_back(data);
        end
        CMD_REG: begin
          access.write = flags[0];
          access.kind = flags[3:1];
          access.held = flags[4];
          access.not_held = flags[5];
          access.keep = flags[6];
          access.addr = argument[7:0];
          access.wdata = value;
          access.value = value;
          access.mask = data[31:0];
          access.high = data[63:32];
          if (flags[7]) window_reg.push_back(access);
          else reg_queue.push_back(access);
        end
        CMD_WAIT_SAMPLES: while (sample_queue.size() != 0) begin wait_core(1); stall_check("samples"); end
        CMD_WAIT_REGS: while (reg_queue.size() != 0) begin wait_core(1); stall_check("register accesses"); end
        CMD_WAIT_RESULTS: while (result_index < int'(value)) begin wait_core(1); stall_check($sformatf("result %0d", value)); end
        CMD_WAIT_CYCLES: wait_core(int'(value));
        // items queued after this wait are first offered at the given edge after the anchor
        CMD_WAIT_EDGE: begin
          while (anchor_edge < 0 || core_cycle < anchor_edge + longint'(value) - 1) begin
            wait_core(1);
            stall_check($sformatf("edge %0d after the anchor", value));
          end
          if (core_cycle > anchor_edge + longint'(value) - 1)
            fail($sformatf("stimulus for edge %0d after the anchor is %0d cycles late", value,
                           core_cycle - (anchor_edge + longint'(value) - 1)));
          if (flags[0]) begin
            edge_op_index = ops_accepted + op_queue.size();
            edge_op_edge = anchor_edge + longint'(value);
          end
        end
        CMD_WAIT_CLOSED: begin
          deadline = core_cycle + longint'(STALL_LIMIT);
          while (!( !s_sample_in_ready && sample_queue.size() == 0 && core_cycle - last_sample_edge >= longint'(value))) begin
            wait_core(1);
            if (core_cycle > deadline) begin
              fail("sample input never closed for a FRAME");
              $display("BENCH FAIL");
              $finish;
            end
          end
        end
        CMD_OUT_READY: begin
          ready_mode = int'(argument);
          ready_percent = value;
        end
        CMD_MARK_OP: begin
          mark_op_index = ops_accepted + op_queue.size();
          mark_op_edge = -1;
        end
        CMD_MARK_RESULT: begin
          mark_result_index = value;
          mark_result_edge = -1;
        end
        CMD_ANCHOR: begin
          anchor_index = ops_accepted + op_queue.size();
          anchor_edge = -1;
          edge_op_index = -1;
        end
        CMD_FIGURE: begin
          while (mark_op_edge < 0 || mark_result_edge < 0) begin wait_core(1); stall_check("the measured result"); end
          last_figure = mark_result_edge - mark_op_edge;
          if (argument == 0) begin
            $display("note: frame measured at %0d cycles", last_figure);
            if (last_figure > worst_frame) worst_frame = last_figure;
          end else begin
            $display("FIGURE conflict_frame_cycles %0d", last_figure);
          end
          if (value != 0 && last_figure < longint'(value))
            fail($sformatf("frame measured at %0d cycles, below the least possible %0d", last_figure, value));
          if (data[31:0] != 0 && last_figure > longint'(data[31:0]))
            fail($sformatf("frame measured at %0d cycles, above the limit of %0d (Frame timing)", last_figure, data[31:0]));
        end
        CMD_RESET_CORE: begin
          wait_core(1);
          core_reset(int'(argument), value, flags);
        end
        CMD_RESET_REG: reg_reset(int'(argument), flags, int'(value));
        CMD_RESET_BOTH: both_reset(int'(argument), value);
        CMD_NOTE: $display("note: step %0d", value);
        default: begin
          fail($sformatf("bad stimulus word %032h", word));
          break;
        end
      endcase
    end

    // drain
    while (op_queue.size() != 0 || sample_queue.size() != 0 || beat_queue.size() != 0 ||
           reg_queue.size() != 0 || result_index < result_total) begin
      wait_core(1);
      stall_check("the end of the run");
    end
    check_revision();
    ready_mode = 0;
    wait_core(200);
    if (result_index != result_total)
      fail($sformatf("%0d results seen, %0d expected", result_index, result_total));

    // one figure for the run, the slowest of its measured frames
    if (worst_frame >= 0) $display("FIGURE frame_cycles %0d", worst_frame);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
