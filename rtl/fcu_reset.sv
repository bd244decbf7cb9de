// Reset synchronizers and distribution

module fcu_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_rst_n_north,
  output logic core_rst_n_south,
  output logic reg_side_reset,
  output logic handshake_reset,
  output logic core_reset_reg_side,
  output logic file_reset
);

  logic core_rst_n_synced;
  logic core_rst_n_selected;
  logic core_rst_n_center;
  logic reg_rst_n_synced;
  logic reg_rst_n_in_core;
  logic core_rst_n_in_reg;
  logic core_rst_n_after_ack;
  logic core_rst_n_returned;

  // Synchronize the core reset
  fcu_sync u_core_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (core_rst_n_synced)
  );

  assign core_rst_n_selected = test_mode ? rst_n : core_rst_n_synced;

  // Pipeline the core reset to each half of the unit
  // Each tile and each own unit adds one more stage at its entry, so all logic
  // sees the reset at the same edge.
  always_ff @(posedge clk) begin
    core_rst_n_center <= core_rst_n_selected;
  end

  always_ff @(posedge clk) begin
    core_rst_n_north <= core_rst_n_center;
  end

  always_ff @(posedge clk) begin
    core_rst_n_south <= core_rst_n_center;
  end

  // Synchronize the register-port reset to reg_clk
  fcu_sync u_reg_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .async_in (reg_rst_n),
    .sync_out (reg_rst_n_synced)
  );

  assign reg_side_reset = test_mode ? ~reg_rst_n : ~reg_rst_n_synced;

  // Synchronize the register-port reset to clk for the core side of the handshake
  fcu_sync u_handshake_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (reg_rst_n),
    .sync_out (reg_rst_n_in_core)
  );

  assign handshake_reset = test_mode ? ~reg_rst_n : ~reg_rst_n_in_core;

  // Synchronize the core reset to reg_clk, where it stops reg_ack from rising
  fcu_sync u_core_in_reg_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (core_rst_n_in_reg)
  );

  assign core_reset_reg_side = test_mode ? ~rst_n : ~core_rst_n_in_reg;

  // Hold that view one more reg_clk edge before it returns
  // reg_ack can rise up to the edge at which core_rst_n_in_reg falls. The view that returns to
  // clk falls one edge later, so every rise of reg_ack enters its return synchronizer at least
  // one reg_clk cycle before the register file's reset enters u_file_sync.
  always_ff @(posedge reg_clk) begin
    core_rst_n_after_ack <= core_rst_n_in_reg;
  end

  // Return that view of the core reset to clk for the register file
  // The register file takes its reset from here, after reg_ack can no longer
  // rise, and not from the core reset's own pipeline.
  fcu_sync u_file_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (core_rst_n_after_ack),
    .sync_out (core_rst_n_returned)
  );

  assign file_reset = test_mode ? ~rst_n : ~core_rst_n_returned;

endmodule
