module avu_reg_file #(
  parameter logic [7:0] REVISION = 8'd0
) (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        rst_reg_n,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_ack,
  output logic [31:0] access_read_data,
  output logic        desc_write_valid,
  output logic [5:0]  desc_write_index,
  output logic [31:0] desc_write_data,
  input  logic        desc_write_hold,
  output logic [5:0]  desc_read_index,
  input  logic [31:0] desc_read_data,
  input  logic [3:0]  queue_level,
  input  logic        engine_idle,
  input  logic        frame_active,
  input  logic        history_locked,
  input  logic        illegal_op,
  input  logic        fence_done,
  input  logic [31:0] frame_cycles,
  input  logic [31:0] stall_cycles
);

  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h01;
  localparam logic [7:0]  ADDRESS_ERROR = 8'h02;
  localparam logic [7:0]  ADDRESS_FRAME_CYCLES = 8'h03;
  localparam logic [7:0]  ADDRESS_STALL_CYCLES = 8'h04;
  localparam logic [7:0]  ADDRESS_FENCE_COUNT = 8'h05;
  localparam logic [7:0]  ADDRESS_REVISION = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h4156_5531;

  logic        request_synced;
  logic        port_pin_synced;
  logic        request_valid;
  logic        pending;
  logic        performed;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_write_data;
  logic        descriptor_access;
  logic        capture;
  logic        perform;
  logic        error_clear;
  logic        illegal_error;
  logic [31:0] fence_count;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [7:0]  revision;

  avu_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk_core),
    .d   (access_request),
    .q   (request_synced)
  );

  // the request is ignored while the register pin is low, because the
  // register side only clears it once its own reset has taken effect
  avu_sync #(.WIDTH(1)) u_port_reset_sync (
    .clk (clk_core),
    .d   (rst_reg_n),
    .q   (port_pin_synced)
  );

  assign request_valid = request_synced & port_pin_synced;

  // access control
  assign descriptor_access = command_address[7:6] == 2'b01;
  assign capture = request_valid & ~pending & ~performed & ~core_reset;
  assign desc_write_valid = pending & request_valid & command_write & descriptor_access & ~core_reset;
  assign perform = pending & request_valid & ~core_reset & ~(desc_write_valid & desc_write_hold);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pending <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      if (capture) begin
        pending <= 1'b1;
      end else if (perform || !request_valid) begin
        pending <= 1'b0;
      end

      access_ack <= request_valid & (performed | perform);
    end
  end

  // performed is kept through a core reset on purpose. An access acknowledged
  // just before the reset is acknowledged again afterwards and not repeated,
  // because the register port may have missed the short acknowledge.
  always_ff @(posedge clk_core) begin
    if (!request_valid) begin
      performed <= 1'b0;
    end else if (perform) begin
      performed <= 1'b1;
    end
  end

  // command capture
  always_ff @(posedge clk_core) begin
    if (capture) begin
      command_write <= access_write;
      command_address <= access_address;
      command_write_data <= access_write_data;
    end
  end

  // descriptor port
  assign desc_write_index = command_address[5:0];
  assign desc_write_data = command_write_data;
  assign desc_read_index = command_address[5:0];

  // error and fence count
  assign error_clear = perform & command_write & (command_address == ADDRESS_ERROR) & command_write_data[0];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      illegal_error <= 1'b0;
      fence_count <= '0;
    end else begin
      if (illegal_op) begin
        illegal_error <= 1'b1;
      end else if (error_clear) begin
        illegal_error <= 1'b0;
      end

      if (fence_done) begin
        fence_count <= fence_count + 32'd1;
      end
    end
  end

  // metal revision
  for (genvar index = 0; index < 8; index++) begin : g_revision
    avu_revision_tie #(.VALUE(REVISION[index])) u_tie (
      .level (revision[index])
    );
  end

  // read data
  assign status = {25'd0, history_locked, frame_active, queue_level, engine_idle & (queue_level == 4'd0)};

  always_comb begin
    read_value = '0;
    if (descriptor_access) begin
      read_value = desc_read_data;
    end else begin
      case (command_address)
        ADDRESS_ID: read_value = ID_VALUE;
        ADDRESS_STATUS: read_value = status;
        ADDRESS_ERROR: read_value = {31'd0, illegal_error};
        ADDRESS_FRAME_CYCLES: read_value = frame_cycles;
        ADDRESS_STALL_CYCLES: read_value = stall_cycles;
        ADDRESS_FENCE_COUNT: read_value = fence_count;
        ADDRESS_REVISION: read_value = {24'd0, revision};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (perform) begin
      access_read_data <= read_value;
    end
  end

  // handshake checks
  // the flag takes an initial value instead of a reset, so that a random start
  // cannot turn the checks on before the first reset
  logic core_reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_seen && !core_reset) begin
      // the register domain forgets its access from the fall of its pin
      if (rst_reg_n) begin
        request_data_stable: assert (!pending || (access_write == command_write && access_address == command_address && access_write_data == command_write_data));
      end
      ack_after_perform: assert (!access_ack || performed);
      single_perform: assert (!(pending && performed));
    end
  end

endmodule
