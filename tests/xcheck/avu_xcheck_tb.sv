`timescale 1ns/1ps

module avu_xcheck_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real REG_PERIOD = 20.0;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 50;
  localparam int EMIT_RESULTS = 8;
  localparam int MAX_REPORTS = 20;
  localparam real TIME_LIMIT = 100000.0;

  localparam logic [63:0] FRAME_OP = 64'h1000_0007_0000_FF03;
  localparam logic [63:0] EMIT_OP = 64'h3000_0000_0000_0001;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  logic        op_valid;
  logic        op_ready;
  logic [63:0] op_data;
  logic        sample_in_valid;
  logic        sample_in_ready;
  logic [31:0] sample_in_data;
  logic [5:0]  sample_in_channel;
  logic        sample_out_valid;
  logic        sample_out_ready;
  logic [31:0] sample_out_data;
  logic [5:0]  sample_out_channel;
  logic        table_valid;
  logic        table_ready;
  logic [63:0] table_data;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  int passed = 0;
  int failed = 0;
  int core_cycle = 0;
  int reg_cycle = 0;
  int results = 0;
  int core_reset_cycles = 4;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  avu dut (.*);

  // reset as each domain sees it
  // The history starts high because the pins fall at time 0. A domain is in
  // reset from the second edge after its pin falls.
  logic [1:0] core_pin_history = 2'b11;
  logic [1:0] reg_pin_history = 2'b11;
  logic core_in_reset;
  logic reg_in_reset;
  logic core_seen_reset = 1'b0;
  logic reg_seen_reset = 1'b0;
  logic core_running = 1'b0;
  logic reg_running = 1'b0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_pin_history <= {core_pin_history[0], rst_core_n};
  end

  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
    reg_pin_history <= {reg_pin_history[0], rst_reg_n};
  end

  assign core_in_reset = ~core_pin_history[1];
  assign reg_in_reset = ~reg_pin_history[1];

  task automatic check(input string port, input logic [7:0] value, input bit in_reset,
                       input string clock, input int cycle);
    string state;
    if ($isunknown(value) || (in_reset && value != 8'd0)) begin
      failed++;
      state = in_reset ? "in reset" : "running";
      if (failed <= MAX_REPORTS) begin
        $display("FAIL %s = %0b at %s cycle %0d (%0.2f ns, %s)", port, value, clock, cycle, $realtime, state);
      end
    end else begin
      passed++;
    end
  endtask

  // strobes
  // Inputs change only at rising edges, so the falling edge sees settled outputs.
  always @(negedge clk_core) begin
    if (core_in_reset) begin
      core_seen_reset = 1'b1;
    end else if (core_seen_reset) begin
      core_running = 1'b1;
    end

    if (core_in_reset || core_running) begin
      check("op_ready", op_ready, core_in_reset, "clk_core", core_cycle);
      check("sample_in_ready", sample_in_ready, core_in_reset, "clk_core", core_cycle);
      check("sample_out_valid", sample_out_valid, core_in_reset, "clk_core", core_cycle);
      check("table_ready", table_ready, core_in_reset, "clk_core", core_cycle);
    end

    if (core_running) begin
      check("scan_out", scan_out, 1'b0, "clk_core", core_cycle);
    end
  end

  always @(negedge clk_reg) begin
    if (reg_in_reset) begin
      reg_seen_reset = 1'b1;
    end else if (reg_seen_reset) begin
      reg_running = 1'b1;
    end

    if (reg_in_reset || reg_running) begin
      check("reg_ack", reg_ack, reg_in_reset, "clk_reg", reg_cycle);
    end
  end

  always @(posedge clk_core) begin
    if (sample_out_valid === 1'b1 && sample_out_ready) begin
      results++;
    end
  end

  // host side
  task automatic send_op(input logic [63:0] word);
    op_data <= word;
    op_valid <= 1'b1;
    do @(posedge clk_core); while (op_ready !== 1'b1);
    op_valid <= 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_reg);
    reg_addr <= address;
    reg_write <= 1'b0;
    reg_req <= 1'b1;
    do @(posedge clk_reg); while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge clk_reg); while (reg_ack !== 1'b0);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      failed++;
      $display("FAIL register 0x%02h reads 0x%08h, expected 0x%08h", address, data, expected);
    end else begin
      passed++;
    end
  endtask

  task automatic summarize;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unknown or active control outputs");
    end
    $finish(0);
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    sample_in_valid = 1'b0;
    sample_in_data = '0;
    sample_in_channel = '0;
    sample_out_ready = 1'b1;
    table_valid = 1'b0;
    table_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // minimum reset of each domain
    // Both releases fall on a falling clock edge, away from the synchronizers.
    // +core_reset_cycles=N holds rst_core_n longer.
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    fork
      #(core_reset_cycles * CORE_PERIOD) rst_core_n = 1'b1;
      #(4 * REG_PERIOD) rst_reg_n = 1'b1;
    join
    wait (core_running && reg_running);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // register read
    expect_register(8'h00, 32'h4156_5531);

    // one FRAME of four taps over all slots, then EMIT of slot 0
    // The delay-line and coefficient memories are never written, so every
    // product and result carries X data.
    @(posedge clk_core);
    send_op(FRAME_OP);
    send_op(EMIT_OP);
    wait (results == EMIT_RESULTS);

    expect_register(8'h01, 32'h0000_0001);
    repeat (TAIL_CYCLES) @(posedge clk_core);
    summarize();
  end

  initial begin
    #(TIME_LIMIT);
    failed++;
    $display("FAIL time limit at %0.2f ns, %0d of %0d results", $realtime, results, EMIT_RESULTS);
    summarize();
  end

endmodule
