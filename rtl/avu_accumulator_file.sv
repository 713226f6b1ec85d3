module avu_accumulator_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [2:0]  write_slot,
  input  logic [31:0] write_data,
  input  logic        clear_valid,
  input  logic [2:0]  clear_slot,
  input  logic [7:0]  addend_select,
  output logic [31:0] addend_data,
  input  logic [2:0]  read_slot,
  output logic [31:0] read_data
);

  logic [7:0][31:0] entry;

  // reset loads +0 through the same mask as CLEAR, which makes clearing at reset nearly free
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        result_write;
    logic        entry_enable;
    logic        entry_clk;
    logic [31:0] entry_data;
    logic [31:0] value;

    assign result_write = write_valid && write_slot == index && !reset;
    assign entry_enable = result_write || (clear_valid && clear_slot == index) || reset;
    assign entry_data = result_write ? write_data : 32'd0;

    avu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry_data;
    end

    assign entry[index] = value;
  end

  // read ports
  always_comb begin
    addend_data = 32'd0;
    for (int index = 0; index < 8; index++) begin
      addend_data |= entry[index] & {32{addend_select[index]}};
    end
  end

  assign read_data = entry[read_slot];

endmodule
