module avu_delay_memory (
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [7:0]       bank_enable,
  input  logic [7:0]       bank_write,
  input  logic [7:0][8:0]  bank_address,
  input  logic [31:0]      bank_write_data,
  output logic [7:0][31:0] bank_read_data
);

  logic [7:0][31:0] sram_data;
  logic [7:0]       read_pending;

  avu_sram_512x32 u_bank0 (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (sram_data[0])
  );

  avu_sram_512x32 u_bank1 (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (sram_data[1])
  );

  avu_sram_512x32 u_bank2 (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (sram_data[2])
  );

  avu_sram_512x32 u_bank3 (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .read_data  (sram_data[3])
  );

  avu_sram_512x32 u_bank4 (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data),
    .read_data  (sram_data[4])
  );

  avu_sram_512x32 u_bank5 (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data),
    .read_data  (sram_data[5])
  );

  avu_sram_512x32 u_bank6 (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data),
    .read_data  (sram_data[6])
  );

  avu_sram_512x32 u_bank7 (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data),
    .read_data  (sram_data[7])
  );

  // bank read registers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_pending <= '0;
    end else begin
      read_pending <= bank_enable & ~bank_write;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_read
    logic        read_clk;
    logic [31:0] read_register;

    avu_clock_gate u_read_gate (
      .clk         (clk_core),
      .enable      (read_pending[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= sram_data[bank];
    end

    assign bank_read_data[bank] = read_register;
  end

endmodule
