module avu_fma_lzc (
  input  logic [75:0] value,
  output logic [6:0]  count,
  output logic        zero
);

  logic [127:0] padded;

  assign padded = {value, 52'd0};

  for (genvar level = 0; level < 8; level++) begin : g_level
    logic [(128>>level)-1:0]      empty;
    logic [(128>>level)-1:0][6:0] position;

    if (level == 0) begin : g_leaf
      assign empty = ~padded;
      assign position = '0;
    end else begin : g_node
      for (genvar node = 0; node < (128 >> level); node++) begin : g_node
        logic upper_empty;

        assign upper_empty = g_level[level-1].empty[2*node+1];
        assign empty[node] = upper_empty & g_level[level-1].empty[2*node];
        assign position[node] = upper_empty ? (g_level[level-1].position[2*node] | 7'(1 << (level - 1))) : g_level[level-1].position[2*node+1];
      end
    end
  end

  assign count = g_level[7].position[0];
  assign zero = g_level[7].empty[0];

endmodule
