`timescale 1ns/1ps

module avu_reset_mask_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real REG_PERIOD = 20.0;
  localparam int LOW_CYCLES = 6;
  localparam int SETUP_CYCLES = 400;

  localparam logic [63:0] CLEAR_OP = 64'h4000_0000_0000_00FF;
  localparam logic [63:0] EMIT_OP = 64'h3000_0000_0000_0001;
  localparam logic [63:0] TABLE_OP = 64'h5000_0003_0000_0000;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic        op_valid = 1'b0;
  logic        op_ready;
  logic [63:0] op_data = '0;
  logic        sample_in_valid = 1'b0;
  logic        sample_in_ready;
  logic [31:0] sample_in_data = '0;
  logic [5:0]  sample_in_channel = '0;
  logic        sample_out_valid;
  logic        sample_out_ready = 1'b0;
  logic [31:0] sample_out_data;
  logic [5:0]  sample_out_channel;
  logic        table_valid = 1'b0;
  logic        table_ready;
  logic [63:0] table_data = '0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  avu dut (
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
    .test_mode         (1'b1),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  int failures = 0;
  int checks = 0;
  string phase = "setup";

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0.2f ns, %s: %s", $realtime, phase, message);
  endtask

  // clocks
  initial begin
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #7.9;
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  realtime core_edge = 0.0;
  realtime reg_edge = 0.0;

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_reg) reg_edge = $realtime;

  // port outputs move only at an edge of their own clock
  // Every input but the reset pins is still while this is on, so a change at
  // any other time comes through a combinational path from a pin.
  bit watch = 1'b0;

  always @(reg_ack)
    if (watch && $realtime != reg_edge)
      fail($sformatf("reg_ack went to %b %0.2f ns after the last clk_reg edge, with no edge", reg_ack, $realtime - reg_edge));

  always @(op_ready)
    if (watch && $realtime != core_edge)
      fail($sformatf("op_ready went to %b %0.2f ns after the last clk_core edge, with no edge", op_ready, $realtime - core_edge));

  always @(sample_in_ready)
    if (watch && $realtime != core_edge)
      fail($sformatf("sample_in_ready went to %b %0.2f ns after the last clk_core edge, with no edge", sample_in_ready, $realtime - core_edge));

  always @(table_ready)
    if (watch && $realtime != core_edge)
      fail($sformatf("table_ready went to %b %0.2f ns after the last clk_core edge, with no edge", table_ready, $realtime - core_edge));

  always @(sample_out_valid)
    if (watch && $realtime != core_edge)
      fail($sformatf("sample_out_valid went to %b %0.2f ns after the last clk_core edge, with no edge", sample_out_valid, $realtime - core_edge));

  function automatic logic [3:0] core_outputs();
    return {op_ready, sample_in_ready, table_ready, sample_out_valid};
  endfunction

  function automatic string core_text(input logic [3:0] value);
    return $sformatf("op_ready=%b sample_in_ready=%b table_ready=%b sample_out_valid=%b",
                     value[3], value[2], value[1], value[0]);
  endfunction

  // host
  task automatic send_op(input logic [63:0] word);
    @(posedge clk_core);
    #1;
    op_data = word;
    op_valid = 1'b1;
    do @(negedge clk_core); while (!op_ready);
    @(posedge clk_core);
    #1;
    op_valid = 1'b0;
  endtask

  task automatic setup_core();
    send_op(CLEAR_OP);
    send_op(EMIT_OP);
    send_op(TABLE_OP);
    repeat (SETUP_CYCLES) begin
      @(negedge clk_core);
      if (core_outputs() == 4'b1111) break;
    end
    if (core_outputs() != 4'b1111)
      fail($sformatf("core outputs not all high before the reset: %s", core_text(core_outputs())));
  endtask

  task automatic setup_reg();
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
    repeat (6) @(posedge clk_reg);
    #1;
    reg_addr = 8'h00;
    reg_write = 1'b0;
    reg_req = 1'b1;
    repeat (SETUP_CYCLES) begin
      @(negedge clk_reg);
      if (reg_ack) break;
    end
    if (!reg_ack) fail("reg_ack not high before the reset");
    else if (reg_rdata != 32'h4156_5531) fail($sformatf("ID reads %08h", reg_rdata));
  endtask

  // one domain through its reset
  // The pin falls and rises between edges. From the second edge after the fall
  // to the second edge after the rise the domain is in reset, and its outputs
  // must be low. After that the core must take transfers again.
  task automatic core_window();
    logic [3:0] value;
    int fell [4];
    foreach (fell[i]) fell[i] = 0;
    for (int edge_count = 1; edge_count <= LOW_CYCLES; edge_count++) begin
      @(posedge clk_core);
      #0.5;
      value = core_outputs();
      foreach (fell[i]) if (!value[i] && fell[i] == 0) fell[i] = edge_count;
      if (edge_count >= 2) begin
        checks++;
        if (value != 4'b0000)
          fail($sformatf("%s at clk_core edge %0d after rst_core_n fell", core_text(value), edge_count));
      end
    end
    $display("note: %s, first clk_core edge with the output low: op_ready %0d, sample_in_ready %0d, table_ready %0d, sample_out_valid %0d",
             phase, fell[3], fell[2], fell[1], fell[0]);
    #2.5;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #0.5;
    checks++;
    if (core_outputs() != 4'b0000)
      fail($sformatf("%s at clk_core edge 1 after rst_core_n rose", core_text(core_outputs())));
    @(posedge clk_core);
    #0.5;
    checks++;
    if (!op_ready || !sample_in_ready)
      fail($sformatf("%s after clk_core edge 2 after rst_core_n rose, the core should take transfers at edge 3", core_text(core_outputs())));
  endtask

  task automatic reg_window();
    int fell;
    fell = 0;
    for (int edge_count = 1; edge_count <= LOW_CYCLES; edge_count++) begin
      @(posedge clk_reg);
      #0.5;
      if (!reg_ack && fell == 0) fell = edge_count;
      if (edge_count >= 2) begin
        checks++;
        if (reg_ack) fail($sformatf("reg_ack high at clk_reg edge %0d after rst_reg_n fell", edge_count));
      end
    end
    $display("note: %s, first clk_reg edge with reg_ack low: %0d", phase, fell);
    #6.0;
    rst_reg_n = 1'b1;
    repeat (3) begin
      @(posedge clk_reg);
      #0.5;
      checks++;
      if (reg_ack) fail("reg_ack high after rst_reg_n rose, for a request held through the reset");
    end
  endtask

  // a moment at least 1.5 ns away from every rising edge of both clocks
  task automatic between_edges();
    do begin
      @(posedge clk_reg);
      #7.0;
    end while ($realtime - core_edge < 1.5 || $realtime - core_edge > CORE_PERIOD - 1.5);
  endtask

  task automatic pins_fall(input bit core_pin, input bit reg_pin);
    between_edges();
    if (core_pin && core_outputs() != 4'b1111)
      fail($sformatf("setup incomplete: %s", core_text(core_outputs())));
    if (reg_pin && !reg_ack)
      fail("setup incomplete: reg_ack low");
    watch = 1'b1;
    if (core_pin) rst_core_n = 1'b0;
    if (reg_pin) rst_reg_n = 1'b0;
    fork
      if (core_pin) core_window();
      if (reg_pin) reg_window();
    join
    repeat (4) @(posedge clk_reg);
    watch = 1'b0;
  endtask

  initial begin
    // power-on reset
    repeat (6) @(posedge clk_reg);
    #3.1;
    rst_core_n = 1'b1;
    #7.3;
    rst_reg_n = 1'b1;
    repeat (10) @(posedge clk_core);

    setup_core();
    setup_reg();
    phase = "rst_reg_n alone";
    pins_fall(1'b0, 1'b1);

    phase = "setup";
    setup_reg();
    phase = "rst_core_n alone";
    pins_fall(1'b1, 1'b0);

    phase = "setup";
    setup_core();
    phase = "both pins together";
    pins_fall(1'b1, 1'b1);

    if (failures == 0 && checks > 0) begin
      $display("reset_mask: PASS (%0d checks)", checks);
      $finish;
    end else begin
      $display("reset_mask: FAIL (%0d failures, %0d checks)", failures, checks);
      $fatal(1, "port masks in test mode");
    end
  end

  initial begin
    #200us;
    $display("reset_mask: FAIL (watchdog at %0t)", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
