module avu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic rst_n_synced;

  avu_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // scan needs the pin to control reset directly
  assign reset = test_mode ? ~rst_n : ~rst_n_synced;

endmodule
