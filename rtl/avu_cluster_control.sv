module avu_cluster_control #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic [31:0]           lane_command,
  output logic                  reset,
  output logic [LANES-1:0]      memory_enable,
  output logic [LANES-1:0]      memory_write,
  output logic [LANES-1:0][8:0] memory_address,
  output logic [LANES-1:0]      mac_issue,
  output logic [LANES-1:0]      read_issue,
  output logic [LANES-1:0]      clear_issue,
  output logic [LANES-1:0][2:0] slot,
  output logic [LANES-1:0]      zero_addend
);

  localparam logic [1:0] KIND_MAC = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;
  localparam logic [1:0] KIND_WRITE = 2'd3;

  // registered once here so that the top's reset net ends at one flop per cluster
  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // command decode
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       valid;
    logic [1:0] kind;

    assign valid = lane_command[16*lane+15];
    assign kind = lane_command[16*lane+14:16*lane+13];

    assign mac_issue[lane] = valid && kind == KIND_MAC;
    assign read_issue[lane] = valid && kind == KIND_READ;
    assign clear_issue[lane] = valid && kind == KIND_CLEAR;
    assign slot[lane] = lane_command[16*lane+12:16*lane+10];
    assign zero_addend[lane] = lane_command[16*lane];

    // coefficient read for MAC, table write for WRITE
    assign memory_enable[lane] = valid && (kind == KIND_MAC || kind == KIND_WRITE);
    assign memory_write[lane] = kind == KIND_WRITE;
    assign memory_address[lane] = lane_command[16*lane+9:16*lane+1];
  end

endmodule
