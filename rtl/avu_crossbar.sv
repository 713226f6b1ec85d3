module avu_crossbar (
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic [7:0]       lane_grant,
  input  logic [7:0][11:0] lane_address,
  input  logic             gather_granted,
  input  logic [7:0][31:0] bank_read_data,
  output logic             gather_valid,
  output logic [255:0]     gather_data
);

  logic [7:0]      read_valid;
  logic [7:0]      select_valid;
  logic [7:0][2:0] read_bank;
  logic [7:0][2:0] select_bank;
  logic [2:0]      complete;

  // sram read edge, then bank read register edge
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_valid <= '0;
      select_valid <= '0;
      complete <= '0;
    end else begin
      read_valid <= lane_grant;
      select_valid <= read_valid;
      complete <= {complete[1:0], gather_granted};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 8; lane++) begin
      read_bank[lane] <= lane_address[lane][11:9];
    end
    select_bank <= read_bank;
  end

  // crossbar registers hold until the group is complete
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] crossbar_register;

    avu_clock_gate u_lane_gate (
      .clk         (clk_core),
      .enable      (select_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      crossbar_register <= bank_read_data[select_bank[lane]];
    end

    assign gather_data[32*lane+31:32*lane] = crossbar_register;
  end

  assign gather_valid = complete[2];

endmodule
