module avu_table_load (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        load_start,
  input  logic [1:0]  load_cluster,
  input  logic [8:0]  load_address,
  input  logic [8:0]  load_beats_minus_one,
  output logic        load_done,

  input  logic        table_valid,
  output logic        table_ready,
  input  logic [63:0] table_data,

  output logic        write_valid,
  output logic [3:0]  write_select,
  output logic [8:0]  write_address,
  output logic [63:0] beat_data
);

  logic       ready;
  logic [1:0] cluster;
  logic [8:0] beats_left;
  logic       last_written;
  logic       beat_clk;

  assign table_ready = ready & ~port_reset;
  assign write_valid = table_valid & table_ready;

  // beat counter
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ready <= 1'b0;
      last_written <= 1'b0;
      load_done <= 1'b0;
    end else begin
      if (load_start) begin
        ready <= 1'b1;
      end else if (write_valid & (beats_left == 9'd0)) begin
        ready <= 1'b0;
      end

      last_written <= write_valid & (beats_left == 9'd0);
      load_done <= last_written;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_start) begin
      cluster <= load_cluster;
      write_address <= load_address;
      beats_left <= load_beats_minus_one;
    end else if (write_valid) begin
      write_address <= write_address + 9'd1;
      beats_left <= beats_left - 9'd1;
    end
  end

  // target cluster
  assign write_select = {4{ready}} & (4'd1 << cluster);

  // table port register
  avu_clock_gate u_beat_gate (
    .clk         (clk_core),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= table_data;
  end

endmodule
