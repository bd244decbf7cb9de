// Register port handshake between reg_clk and clk

module fcu_reg_port (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        reg_side_reset,
  input  logic        handshake_reset,
  input  logic        core_reset_n_in,
  input  logic        core_reset_reg_side,
  input  logic        file_reset_in,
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
  logic        file_reset;
  logic        hold;
  logic        request_seen;
  logic        ack_returned;
  logic        capture;
  logic        pending;
  logic        ack_flag;
  logic        unconfirmed;
  logic        delivered;
  logic [31:0] read_hold;
  logic        ack_seen;
  logic        ack_next;
  logic        ack_out;

  // Take both core resets at the port
  // file_reset_in is the core reset as the reg_clk side saw it, brought back
  // into clk, so the register file is reset only after reg_ack has stopped
  // rising and every rise before that has come back as ack_returned.
  always_ff @(posedge clk) begin
    core_reset <= ~core_reset_n_in;
    file_reset <= file_reset_in;
  end

  assign hold = core_reset | file_reset;

  // Bring the request and the raised reg_ack into clk
  fcu_sync u_request_sync (
    .clk      (clk),
    .rst      (handshake_reset),
    .async_in (reg_req),
    .sync_out (request_seen)
  );

  fcu_sync u_ack_return_sync (
    .clk      (clk),
    .rst      (handshake_reset),
    .async_in (ack_out),
    .sync_out (ack_returned)
  );

  // Capture the held command once per request
  // Nothing is taken or performed while the core is in reset, so a request
  // made then waits. The core reset leaves this side alone.
  assign capture = request_seen & ~ack_returned & ~pending & ~ack_flag & ~unconfirmed & ~delivered & ~hold;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= reg_we;
      access_address <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  assign access = pending & ~hold;

  // Keep each access until reg_ack is known to have risen
  // An access that is performed but not yet acknowledged at reg_ack when the
  // core reset arrives has its acknowledge withdrawn. Once the register file
  // has been reset it is performed again, unless reg_ack turned out to have
  // risen after all.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      pending <= 1'b0;
      ack_flag <= 1'b0;
      unconfirmed <= 1'b0;
      delivered <= 1'b0;
    end else if (delivered) begin
      if (!request_seen) begin
        delivered <= 1'b0;
        ack_flag <= 1'b0;
      end
    end else if ((ack_flag || unconfirmed) && ack_returned) begin
      delivered <= 1'b1;
      unconfirmed <= 1'b0;
    end else if (ack_flag && hold) begin
      ack_flag <= 1'b0;
      unconfirmed <= 1'b1;
    end else if (unconfirmed && file_reset) begin
      unconfirmed <= 1'b0;
      pending <= 1'b1;
    end else if (access) begin
      pending <= 1'b0;
      ack_flag <= 1'b1;
    end else if (capture) begin
      pending <= 1'b1;
    end
  end

  // Hold the read data while the acknowledge is up
  // No reset: the reg_clk side can still raise reg_ack with this word for up to two reg_clk edges
  // after reg_rst_n falls, long after the handshake's copy of that reset has reached this side.
  // reg_rdata takes it only while the synchronized acknowledge is up, which needs an access first.
  always_ff @(posedge clk) begin
    if (access) begin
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

  // Raise reg_ack only while the core is out of reset
  // An acknowledge that is already up stays up until the request drops, also when a core reset
  // withdraws ack_flag behind it. read_hold has been stable for at least two reg_clk edges when
  // ack_seen rises.
  assign ack_next = ack_out ? (ack_seen | reg_req) : (ack_seen & ~core_reset_reg_side);

  always_ff @(posedge reg_clk) begin
    if (reg_side_reset) begin
      ack_out <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_out <= ack_next;
      reg_rdata <= ack_next ? read_hold : 32'd0;
    end
  end

  assign reg_ack = ack_out & ~reg_side_reset;

endmodule
