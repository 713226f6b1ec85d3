module avu_fma_adder #(
  parameter int WIDTH = 76
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  assign half_sum = first ^ second;
  assign group_generate[0] = first & second;
  assign group_propagate[0] = half_sum;

  // kogge-stone prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= (1 << level)) begin : g_merge
        assign group_generate[level+1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][position-(1<<level)]);
        assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][position-(1<<level)];
      end else begin : g_pass
        assign group_generate[level+1][position] = group_generate[level][position];
        assign group_propagate[level+1][position] = group_propagate[level][position];
      end
    end
  end

  // carry in of 0 and of 1
  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign sum_plus_one = half_sum ^ {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};

endmodule
