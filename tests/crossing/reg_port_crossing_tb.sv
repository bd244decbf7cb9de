// Register port crossing under a core reset

`timescale 1ns/10fs

module reg_port_crossing_tb;

  import fcu_pkg::*;

  localparam real CLK_PERIOD = 0.7407;
  localparam real REG_PERIOD = 5.0;
  localparam real REG_PHASE = 1.234;
  localparam int  POSITIONS = 160;
  localparam real POSITION_STEP = 0.0973;
  localparam real RESET_LENGTH = 30.0;
  localparam int  ACK_TIMEOUT = 60;
  localparam int  DELAYS = 3;
  localparam logic [31:0] ID_VALUE = 32'h4643_5501;
  localparam logic [7:0]  ID_ADDRESS = 8'h00;
  localparam logic [7:0]  SEED_ADDRESS = 8'h03;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire                          core_rst_n_north;
  wire                          core_rst_n_south;
  wire                          reg_side_reset;
  wire                          handshake_reset;
  wire                          core_reset_reg_side;
  wire                          file_reset;
  wire                          access;
  wire                          access_write;
  wire  [7:0]                   access_address;
  wire  [31:0]                  access_write_data;
  wire  [31:0]                  access_read_data;
  wire                          clear_command;
  wire                          counter_reset;
  wire                          window_enable;
  wire  [PARTITION_WIDTH-1:0]   partition;
  wire  [SEED_WIDTH-1:0]        hash_seed;

  // Resets
  fcu_reset u_reset (
    .clk                 (clk),
    .reg_clk             (reg_clk),
    .rst_n               (rst_n),
    .reg_rst_n           (reg_rst_n),
    .test_mode           (1'b0),
    .core_rst_n_north    (core_rst_n_north),
    .core_rst_n_south    (core_rst_n_south),
    .reg_side_reset      (reg_side_reset),
    .handshake_reset     (handshake_reset),
    .core_reset_reg_side (core_reset_reg_side),
    .file_reset          (file_reset)
  );

  // Register port
  fcu_reg_port u_reg_port (
    .clk                 (clk),
    .reg_clk             (reg_clk),
    .reg_side_reset      (reg_side_reset),
    .handshake_reset     (handshake_reset),
    .core_reset_n_in     (core_rst_n_north),
    .core_reset_reg_side (core_reset_reg_side),
    .file_reset_in       (file_reset),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .access              (access),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_read_data    (access_read_data)
  );

  // Register file with idle tiles and no events
  fcu_reg_file #(
    .WINDOW_DEPTH (TILE_WINDOW_DEPTH)
  ) u_reg_file (
    .clk               (clk),
    .file_reset_in     (file_reset),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_data         (access_read_data),
    .tile_idle         ({TILES{1'b1}}),
    .clearing          (1'b0),
    .foreign_event     (1'b0),
    .accepted_ids      (32'd0),
    .foreign_ids       (32'd0),
    .batch_duplicates  (32'd0),
    .window_duplicates (32'd0),
    .bitmap_hits       (32'd0),
    .new_vertices      (32'd0),
    .stall_cycles      (32'd0),
    .clear_command     (clear_command),
    .counter_reset     (counter_reset),
    .window_enable     (window_enable),
    .partition         (partition),
    .hash_seed         (hash_seed)
  );

  // Run the clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Delay the acknowledge on its way back to clk
  // Only the input of the return synchronizer is forced, so reg_ack keeps its timing. A simulator
  // that merges that port with ack_out would hold ack_out unknown, and the run then stops after
  // the first reset.
  real  return_delay = 0.0;
  logic ack_returning;

  always @(u_reg_port.ack_out) ack_returning <= #(return_delay) u_reg_port.ack_out;

  initial force u_reg_port.u_ack_return_sync.async_in = ack_returning;

  // Measure the delay as applied
  realtime ack_out_rise_time;
  realtime return_rise_time;

  always @(posedge u_reg_port.ack_out) ack_out_rise_time = $realtime;
  always @(posedge u_reg_port.u_ack_return_sync.async_in) return_rise_time = $realtime;

  // Count reg_clk edges from the fall of rst_n
  bit fall_seen;
  int edges_after_fall;

  always @(posedge reg_clk) if (fall_seen) edges_after_fall++;

  // Watch reg_ack
  // A rise is counted at the edge that sets it, so edges_after_fall has already been advanced.
  bit    watching;
  int    ack_rises;
  int    ack_edge;
  string problems;

  always @(posedge reg_ack) begin
    if (watching) begin
      ack_rises++;
      if (ack_rises == 1) ack_edge = fall_seen ? edges_after_fall : 0;
      if (reg_req !== 1'b1) problems = {problems, " reg_ack rose while reg_req is 0;"};
    end
  end

  // Stop the run on a stuck handshake
  task automatic give_up(string text);
    $display("crossing: %s at %t", text, $realtime);
    $display("crossing: FAIL");
    $fatal(1, "crossing: %s", text);
  endtask

  // Perform one four-phase access
  // The task returns at the falling edge of reg_clk at which reg_ack reads 0, so the caller can
  // raise the next request at once.
  task automatic access_register(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 input string name, output logic [31:0] read_value, output int edge_number);
    int waited;

    // Raise the request
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    ack_rises = 0;
    ack_edge = -1;
    reg_req = 1'b1;

    // Wait for reg_ack
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) give_up($sformatf("no reg_ack for the %s within %0d reg_clk cycles", name, ACK_TIMEOUT));
    read_value = reg_rdata;
    edge_number = ack_edge;

    // Drop the request and wait for reg_ack to fall
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) give_up($sformatf("reg_ack of the %s stays up after the request drops", name));

    if (ack_rises != 1) problems = {problems, $sformatf(" reg_ack rose %0d times for the %s;", ack_rises, name)};
  endtask

  // Delays on the return of the acknowledge
  // 3.2 ns is about the longest reg_clk to clk path that the constraints allow.
  real delays [DELAYS] = '{0.0, 1.0, 3.2};

  initial begin
    logic [31:0] seed_value;
    logic [31:0] id_read;
    logic [31:0] seed_read;
    logic [31:0] unused_read;
    logic [31:0] seed_expected;
    int          write_edge;
    int          unused_edge;
    int          acknowledged_early;
    int          failed;
    int          failed_total;
    realtime     measured_delay;

    $timeformat(-9, 3, " ns", 0);

    // Reset both sides from an unknown start
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    if (reg_ack !== 1'b0) give_up("reg_ack is not 0 after the first reset");
    watching = 1'b1;

    seed_value = '0;
    failed_total = 0;
    foreach (delays[d]) begin
      return_delay = delays[d];
      acknowledged_early = 0;
      failed = 0;
      $display("crossing: delay %.2f ns on the return of the acknowledge, %0d positions %.1f ps apart",
               return_delay, POSITIONS, POSITION_STEP * 1000.0);

      for (int position = 0; position < POSITIONS; position++) begin
        problems = "";
        fall_seen = 1'b0;

        // Pick a fresh seed
        seed_value = ((seed_value * 32'd1103 + 32'd12345) % 32'h3_ffff) + 32'd1;

        // Write the seed with rst_n falling at the position
        fork
          begin
            #(position * POSITION_STEP);
            rst_n = 1'b0;
            edges_after_fall = 0;
            fall_seen = 1'b1;
            #(RESET_LENGTH);
            rst_n = 1'b1;
          end
          begin
            access_register(1'b1, SEED_ADDRESS, seed_value, "write of HASH_SEED", unused_read, write_edge);
            access_register(1'b0, ID_ADDRESS, 32'd0, "read of ID", id_read, unused_edge);
            access_register(1'b0, SEED_ADDRESS, 32'd0, "read of HASH_SEED", seed_read, unused_edge);
          end
        join

        // Check the applied delay once
        measured_delay = return_rise_time - ack_out_rise_time;
        if (position == 0 && (measured_delay > return_delay + 0.001 || measured_delay < return_delay - 0.001)) begin
          give_up($sformatf("the return of the acknowledge is delayed by %.3f ns, not %.3f ns",
                            measured_delay, return_delay));
        end

        // Check the outcome against the edge of the write's reg_ack
        // Up to the second edge the write is undone by the reset, later it is performed again.
        if (write_edge <= 2) acknowledged_early++;
        seed_expected = write_edge <= 2 ? 32'd0 : seed_value;
        if (seed_read !== seed_expected) begin
          problems = {problems, $sformatf(" HASH_SEED reads 0x%0h, 0x%0h expected;", seed_read, seed_expected)};
        end
        if (id_read !== ID_VALUE) problems = {problems, $sformatf(" ID reads 0x%08h;", id_read)};

        // Report the position
        if (problems != "") begin
          failed++;
          $display("crossing: delay %.2f ns, position %0d at %.1f ps, reg_ack at edge %0d (%s):%s",
                   return_delay, position, position * POSITION_STEP * 1000.0, write_edge,
                   write_edge == 0 ? "before the fall" : "after the fall", problems);
        end
        if ((position + 1) % 40 == 0 && position + 1 < POSITIONS) begin
          $display("crossing: delay %.2f ns, %0d positions done, %0d failed", return_delay, position + 1, failed);
        end
      end

      $display("crossing: delay %.2f ns, %0d positions, %0d acknowledged by the second edge, %0d failed",
               return_delay, POSITIONS, acknowledged_early, failed);
      failed_total += failed;
    end

    // Report the verdict
    if (failed_total > 0) begin
      $display("crossing: FAIL");
      $error("crossing: %0d positions failed", failed_total);
    end else begin
      $display("crossing: PASS");
    end
    $finish;
  end

endmodule
