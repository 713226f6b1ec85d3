module avu (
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

  // placeholder until the top units are written
  assign op_ready = 1'b0;
  assign sample_in_ready = 1'b0;
  assign sample_out_valid = 1'b0;
  assign sample_out_data = '0;
  assign sample_out_channel = '0;
  assign table_ready = 1'b0;
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
