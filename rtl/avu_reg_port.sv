module avu_reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_reset,
  input  logic        port_reset,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_ack,
  input  logic [31:0] access_read_data
);

  logic       ack_synced;
  logic       acknowledge;
  logic       request_armed;
  logic [2:0] request_history;
  logic       start;
  logic       finish;

  avu_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_reg),
    .d   (access_ack),
    .q   (ack_synced)
  );

  // start and finish
  // A new request is raised only after the previous one has been low for four
  // cycles (80 ns). Until the core has seen the fall (up to 26 ns) it can still
  // acknowledge the old access, and that acknowledge must reach our synchronizer
  // before the start is decided (40 ns). A reset of this domain keeps the
  // request low for the same time, so rst_reg_n must stay low for at least four
  // clk_reg cycles.
  assign start = reg_req
               & request_armed
               & ~access_request
               & ~acknowledge
               & ~ack_synced
               & (request_history == 3'b000);
  assign finish = access_request & ack_synced;

  // host request edge
  // The host must lower reg_req before the next access starts, so a request
  // held high through a reset is not taken again as a new access.
  always_ff @(posedge clk_reg) begin
    if (!reg_req) begin
      request_armed <= 1'b1;
    end else if (reg_reset || start) begin
      request_armed <= 1'b0;
    end
  end

  // handshake state
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      access_request <= 1'b0;
      acknowledge <= 1'b0;
      request_history <= 3'b000;
    end else begin
      request_history <= {request_history[1:0], access_request};

      if (start) begin
        access_request <= 1'b1;
      end else if (finish) begin
        access_request <= 1'b0;
      end

      if (finish) begin
        acknowledge <= 1'b1;
      end else if (!reg_req) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign reg_ack = acknowledge & ~port_reset;

  // read data
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= access_read_data;
    end
  end

  // held access
  // These flops have no reset. The core can still see the old request for a
  // few cycles after this domain enters reset, and must read stable values.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      access_write <= reg_write;
      access_address <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  // handshake checks
  // The flag takes an initial value instead of a reset, so that a random start
  // cannot turn the checks on before the first reset. The checks stop when the
  // pin falls, since the host may abandon its access from then on.
  logic reg_reset_seen = 1'b0;

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset_seen && !reg_reset && rst_reg_n) begin
      host_request_until_ack: assert (!access_request || reg_req);
      host_access_stable: assert (!access_request || (reg_write == access_write && reg_addr == access_address && reg_wdata == access_write_data));
      request_after_ack_low: assert (!(start && ack_synced));
      request_or_ack: assert (!(access_request && acknowledge));
    end
  end

endmodule
