module avu_descriptors (
  input  logic              clk_core,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              frame_window,
  input  logic              copies_pending,
  input  logic              pointer_advance,
  input  logic              desc_write_valid,
  input  logic [5:0]        desc_write_index,
  input  logic [31:0]       desc_write_data,
  output logic              desc_write_hold,
  input  logic [5:0]        desc_read_index,
  output logic [31:0]       desc_read_data,
  output logic [31:0][11:0] pair_base,
  output logic [31:0][7:0]  pair_length_code,
  output logic [31:0][7:0]  pair_pointer
);

  logic write_enable;

  // the copies of missing samples read the descriptors until they are done
  assign desc_write_hold = frame_window | copies_pending;
  assign write_enable = desc_write_valid & ~desc_write_hold;

  for (genvar pair = 0; pair < 32; pair++) begin : g_pair
    logic       config_load;
    logic       pointer_load;
    logic       config_clk;
    logic       pointer_clk;
    logic [11:0] base;
    logic [7:0] length_code;
    logic [7:0] pointer;
    logic [7:0] pointer_next;

    assign config_load = core_reset | (write_enable & (desc_write_index == 6'(pair)));
    assign pointer_load = core_reset | pointer_advance | (write_enable & (desc_write_index == 6'(32 + pair)));

    avu_clock_gate u_config_gate (
      .clk         (clk_core),
      .enable      (config_load),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    avu_clock_gate u_pointer_gate (
      .clk         (clk_core),
      .enable      (pointer_load),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge config_clk) begin
      if (core_reset) begin
        base <= 12'(128 * pair);
        length_code <= 8'd63;
      end else begin
        base <= desc_write_data[11:0];
        length_code <= desc_write_data[23:16];
      end
    end

    // a pointer at or beyond the last even word wraps to 0
    assign pointer_next = (pointer >= length_code) ? 8'd0 : pointer + 8'd1;

    always_ff @(posedge pointer_clk) begin
      if (core_reset) begin
        pointer <= '0;
      end else if (pointer_advance) begin
        pointer <= pointer_next;
      end else begin
        pointer <= desc_write_data[8:1];
      end
    end

    assign pair_base[pair] = base;
    assign pair_length_code[pair] = length_code;
    assign pair_pointer[pair] = pointer;
  end

  // register read
  always_comb begin
    if (desc_read_index[5]) begin
      desc_read_data = {23'd0, pair_pointer[desc_read_index[4:0]], 1'b0};
    end else begin
      desc_read_data = {8'd0, pair_length_code[desc_read_index[4:0]], 4'd0, pair_base[desc_read_index[4:0]]};
    end
  end

endmodule
