module avu_fma_booth (
  input  logic [23:0]       multiplicand,
  input  logic [23:0]       multiplier,
  output logic [12:0][74:0] rows
);

  logic [26:0]       extended;
  logic [12:0]       single;
  logic [12:0]       double;
  logic [12:0]       negative;
  logic [12:0][24:0] products;

  assign extended = {2'b00, multiplier, 1'b0};

  // radix-4 recoding and selection
  for (genvar digit = 0; digit < 13; digit++) begin : g_digit
    logic [2:0]  group;
    logic [24:0] magnitude;

    assign group = extended[2*digit +: 3];
    assign single[digit] = group[1] ^ group[0];
    assign double[digit] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    assign negative[digit] = group[2];
    assign magnitude = ({25{single[digit]}} & {1'b0, multiplicand}) | ({25{double[digit]}} & {multiplicand, 1'b0});
    assign products[digit] = magnitude ^ {25{negative[digit]}};
  end

  // The sign extension of every row is folded into constant ones that make the
  // rows sum to the product modulo 2^75, the width at which the addend is added.
  // Row 12 is never negative because the multiplier is unsigned. The rows are
  // built with constant shifts because Icarus does not take a loop variable as
  // the base of a part-select.
  for (genvar row = 0; row < 13; row++) begin : g_row
    logic [74:0] placed;
    logic [74:0] extension;

    assign placed = {50'd0, products[row]} << (2 * row);

    if (row == 0) begin : g_first
      assign extension = {47'd0, ~negative[0], negative[0], negative[0], 25'd0};
    end else if (row < 11) begin : g_middle
      assign extension = (75'd1 << (2 * row + 26)) | ({74'd0, ~negative[row]} << (2 * row + 25))
                       | ({74'd0, negative[row-1]} << (2 * row - 2));
    end else if (row == 11) begin : g_eleven
      assign extension = {27'h7FFFFFF, ~negative[11], 26'd0, negative[10], 20'd0};
    end else begin : g_last
      assign extension = {52'd0, negative[11], 22'd0};
    end

    assign rows[row] = placed | extension;
  end

endmodule
