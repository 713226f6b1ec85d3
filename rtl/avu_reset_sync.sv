module avu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_synced
);

  logic rst_n_synced;

  avu_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // scan needs the pin to control reset directly
  assign reset = test_mode ? ~rst_n : ~rst_n_synced;

  // Port masks take the synchronized reset in every mode, so that no output
  // port has a combinational path from the reset pin in test mode.
  assign reset_synced = ~rst_n_synced;

endmodule
