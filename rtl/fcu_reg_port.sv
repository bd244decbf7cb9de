// Register port handshake between reg_clk and clk

module fcu_reg_port (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        reg_side_reset,
  input  logic        handshake_reset,
  input  logic        core_reset_n_in,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        core_reset;
  logic        request_seen;
  logic        pending;
  logic        ack_flag;
  logic [31:0] read_hold;
  logic        ack_seen;
  logic        ack_out;

  always_ff @(posedge clk) begin
    core_reset <= ~core_reset_n_in;
  end

  // Bring the request into clk
  fcu_sync u_request_sync (
    .clk      (clk),
    .rst      (handshake_reset),
    .async_in (reg_req),
    .sync_out (request_seen)
  );

  // Capture the held command once per request
  // Nothing is taken or performed while the core is in reset, so a request
  // made then waits. The core reset leaves this side alone, and an access is
  // never performed twice.
  always_ff @(posedge clk) begin
    if (request_seen && !ack_flag && !pending && !core_reset) begin
      access_write <= reg_we;
      access_address <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  assign access = pending & ~core_reset;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      pending <= 1'b0;
      ack_flag <= 1'b0;
    end else begin
      if (request_seen && !ack_flag && !pending && !core_reset) begin
        pending <= 1'b1;
      end else if (access) begin
        pending <= 1'b0;
        ack_flag <= 1'b1;
      end else if (!request_seen && ack_flag) begin
        ack_flag <= 1'b0;
      end
    end
  end

  // Hold the read data while the acknowledge is up
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      read_hold <= '0;
    end else if (access) begin
      read_hold <= access_write ? 32'd0 : access_read_data;
    end
  end

  // Bring the acknowledge into reg_clk
  fcu_sync u_ack_sync (
    .clk      (reg_clk),
    .rst      (reg_side_reset),
    .async_in (ack_flag),
    .sync_out (ack_seen)
  );

  // Register the acknowledge with its data
  // read_hold has been stable for at least two reg_clk edges when ack_seen rises.
  always_ff @(posedge reg_clk) begin
    if (reg_side_reset) begin
      ack_out <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_out <= ack_seen;
      reg_rdata <= ack_seen ? read_hold : 32'd0;
    end
  end

  assign reg_ack = ack_out & ~reg_side_reset;

endmodule
