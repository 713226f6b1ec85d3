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
  // Row 12 is never negative because the multiplier is unsigned.
  always_comb begin
    rows = '0;
    for (int row = 0; row < 13; row++) begin
      rows[row][2*row +: 25] = products[row];
    end
    for (int row = 1; row < 13; row++) begin
      rows[row][2*row-2] = negative[row-1];
    end
    rows[0][27:25] = {~negative[0], negative[0], negative[0]};
    for (int row = 1; row < 12; row++) begin
      rows[row][2*row+25] = ~negative[row];
    end
    for (int row = 1; row < 11; row++) begin
      rows[row][2*row+26] = 1'b1;
    end
    rows[11][74:48] = '1;
  end

endmodule
