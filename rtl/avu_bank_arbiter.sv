module avu_bank_arbiter (
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             issue_valid,
  input  logic [7:0][11:0] lane_address,
  input  logic [7:0][7:0]  lane_bank,
  output logic             gather_stall,
  output logic             gather_granted,
  output logic [7:0]       lane_grant,
  input  logic             side_valid,
  input  logic             side_write,
  input  logic             side_broadcast,
  input  logic [11:0]      side_address,
  input  logic [31:0]      side_write_data,
  output logic             side_grant,
  output logic [7:0]       bank_enable,
  output logic [7:0]       bank_write,
  output logic [7:0][8:0]  bank_address,
  output logic [31:0]      bank_write_data
);

  logic            group_valid;
  logic [7:0]      granted;
  logic [7:0]      request;
  logic [7:0][7:0] bank_request;
  logic [7:0][7:0] bank_select;
  logic [7:0]      bank_busy;
  logic [7:0]      side_hit;
  logic [7:0]      side_select;

  assign request = {8{group_valid}} & ~granted;

  // lowest requesting lane wins each bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic taken;
      taken = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        bank_request[bank][lane] = request[lane] & lane_bank[lane][bank];
        bank_select[bank][lane] = bank_request[bank][lane] & ~taken;
        taken = taken | bank_request[bank][lane];
      end
      bank_busy[bank] = taken;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic hit;
      hit = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        hit = hit | bank_select[bank][lane];
      end
      lane_grant[lane] = hit;
    end
  end

  assign gather_stall = |(request & ~lane_grant);
  assign gather_granted = group_valid & ~gather_stall;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      group_valid <= 1'b0;
      granted <= '0;
    end else if (gather_stall) begin
      granted <= granted | lane_grant;
    end else begin
      group_valid <= issue_valid;
      granted <= '0;
    end
  end

  // side port takes only banks left idle by the gathers
  for (genvar bank = 0; bank < 8; bank++) begin : g_side
    assign side_hit[bank] = side_broadcast | (side_address[11:9] == 3'(bank));
  end

  assign side_grant = side_valid & ~|(side_hit & bank_busy);
  assign side_select = {8{side_grant}} & side_hit;

  // bank pins
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [8:0] address;
      address = {9{side_select[bank]}} & side_address[8:0];
      for (int lane = 0; lane < 8; lane++) begin
        address = address | ({9{bank_select[bank][lane]}} & lane_address[lane][8:0]);
      end
      bank_address[bank] = address;
      bank_enable[bank] = bank_busy[bank] | side_select[bank];
      bank_write[bank] = side_select[bank] & side_write;
    end
  end

  assign bank_write_data = side_write_data;

endmodule
