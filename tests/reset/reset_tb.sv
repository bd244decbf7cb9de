// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 0.740;
  localparam real REG_PERIOD = 5.0;
  localparam real REG_PHASE = 1.234;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  REG_RESET_CYCLES = 4;
  localparam int  ACCESS_CYCLES = 12;
  localparam int  OPEN_TIMEOUT = 300;
`ifdef TILE
  // The tile registers its reset once at the entry, and its ports are gated from the next edge
  localparam int  KNOWN_AFTER = 2;
  localparam int  TILES = 1;
  localparam int  CHAINS = 4;
`else
  localparam int  KNOWN_AFTER = 6;
  localparam int  TILES = 8;
  localparam int  CHAINS = 40;
`endif
  localparam int  LANES = 8 * TILES;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 scan_en;
  logic                 test_mode;
  logic [CHAINS-1:0]    scan_in;
  wire  [CHAINS-1:0]    scan_out;
  logic [LANES-1:0]     lane_valid;
  logic [32*LANES-1:0]  lane_id;
  wire  [TILES-1:0]     lane_ready;
  wire  [LANES-1:0]     out_valid;
  wire  [32*LANES-1:0]  out_id;
  wire  [32*TILES-1:0]  out_offset;
  logic [TILES-1:0]     out_ready;

`ifdef TILE
  wire  [7:0]           req_valid;
  wire  [39:0]          req_bank;
  wire  [55:0]          req_row;
  wire  [47:0]          req_bit;
  logic [31:0]          credit_return;
  logic [31:0]          rsp_valid;
  logic [31:0]          rsp_new;
  logic                 cfg_window_enable;
  logic [13:0]          cfg_partition;
  logic [17:0]          cfg_hash_seed;
  logic                 lane_stop;
  logic                 tile_clear;
  wire                  tile_idle;
  wire  [3:0]           count_accepted;
  wire  [3:0]           count_foreign;
  wire  [3:0]           count_batch_dup;
  wire  [3:0]           count_window_dup;
  wire  [3:0]           count_hit;
  wire  [3:0]           count_new;
  wire                  count_stall;

  fcu_tile dut (.*);

  wire [42:0] control = {lane_ready, out_valid, req_valid, tile_idle, count_stall, count_accepted,
                         count_foreign, count_batch_dup, count_window_dup, count_hit, count_new};
  wire        in_reset_zero = lane_ready == 1'b0 && out_valid == '0 && req_valid == '0;
`else
  logic                 reg_clk = 1'b0;
  logic                 reg_rst_n;
  logic                 reg_req;
  logic                 reg_we;
  logic [7:0]           reg_addr;
  logic [31:0]          reg_wdata;
  wire                  reg_ack;
  wire  [31:0]          reg_rdata;

  fcu dut (.*);

  wire [72:0] control = {lane_ready, out_valid, reg_ack};
  wire        in_reset_zero = lane_ready == '0 && out_valid == '0;
`endif

  int  clk_edges;
  int  reg_edges;
  int  core_assert_edge = -1;
  int  core_release_edge = -1;
  int  reg_assert_edge = -1;
  int  reg_release_edge = -1;
  int  unknown_samples;
  int  errors;
  int  emitted;
  bit  running = 1'b1;

  // Run the clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  always @(posedge clk) clk_edges++;

`ifndef TILE
  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  always @(posedge reg_clk) reg_edges++;
`endif

  // Report an error, with the first few in full
  task automatic fail(string text);
    errors++;
    if (errors <= 10) $display("reset: ERROR at %t, clk edge %0d: %s", $realtime, clk_edges, text);
  endtask

  // Name the unknown bits of the control outputs
  function automatic string unknown_names();
    string names;
    names = "";
`ifdef TILE
    if ($isunknown(lane_ready)) names = {names, " lane_ready"};
    for (int k = 0; k < 8; k++) if ($isunknown(out_valid[k])) names = {names, $sformatf(" out_valid[%0d]", k)};
    for (int g = 0; g < 8; g++) if ($isunknown(req_valid[g])) names = {names, $sformatf(" req_valid[%0d]", g)};
    if ($isunknown(tile_idle)) names = {names, " tile_idle"};
    if ($isunknown(count_stall)) names = {names, " count_stall"};
    if ($isunknown({count_accepted, count_foreign, count_batch_dup, count_window_dup, count_hit,
                    count_new})) names = {names, " count_*"};
`else
    for (int t = 0; t < TILES; t++) if ($isunknown(lane_ready[t])) names = {names, $sformatf(" lane_ready[%0d]", t)};
    for (int k = 0; k < LANES; k++) if ($isunknown(out_valid[k])) names = {names, $sformatf(" out_valid[%0d]", k)};
    if (reg_assert_edge >= 0 && reg_edges >= reg_assert_edge + 2 && $isunknown(reg_ack)) names = {names, " reg_ack"};
`endif
    return names;
  endfunction

  // Check the control outputs between edges
  // The core ports must be known and 0 from KNOWN_AFTER edges after rst_n falls until it rises,
  // and known from then on. reg_ack must be known and 0 from the second reg_clk edge after
  // reg_rst_n falls.
  always @(negedge clk) begin
    if (core_assert_edge >= 0 && clk_edges >= core_assert_edge + KNOWN_AFTER) begin
`ifdef TILE
      if ($isunknown(control)) begin
`else
      if ($isunknown(control[72:1]) || (reg_assert_edge >= 0 && reg_edges >= reg_assert_edge + 2
          && $isunknown(reg_ack))) begin
`endif
        unknown_samples++;
        fail({"unknown control output:", unknown_names()});
      end
      if (core_release_edge < 0 && !in_reset_zero) fail("a port is not 0 during the core reset");
`ifndef TILE
      if (reg_assert_edge >= 0 && reg_edges >= reg_assert_edge + 2 && reg_release_edge < 0 && reg_ack !== 1'b0)
        fail("reg_ack is not 0 during the register-port reset");
`endif
    end
    if (core_release_edge >= 0) emitted += $countones(out_valid);
  end

`ifdef TILE
  // Answer requests as the spine does: every vertex is new, with the credit back two cycles after
  // the request and the response four cycles after it, on the wire pair of the request's bank
  logic [31:0] answer_valid [4];
  logic [31:0] credit_pipe [2];

  always @(negedge clk) begin
    logic [31:0] banks;
    banks = '0;
    if (core_release_edge >= 0) begin
      for (int channel = 0; channel < 8; channel++) begin
        if (req_valid[channel] === 1'b1) banks[req_bank[5*channel+:5]] = 1'b1;
      end
    end
    rsp_valid <= answer_valid[3];
    credit_return <= credit_pipe[1];
    for (int stage = 3; stage > 0; stage--) begin
      answer_valid[stage] = answer_valid[stage - 1];
    end
    answer_valid[0] = banks;
    credit_pipe[1] = credit_pipe[0];
    credit_pipe[0] = banks;
  end
`endif

  initial begin
    int run_cycles;
    int opened;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 400;
    $timeformat(-9, 3, " ns", 0);

    // Start from unknown inputs and state
    $display("reset: %0d cycles from an all-unknown start", 4);
    repeat (4) @(negedge clk);

    // Assert both resets together with the other inputs idle
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    lane_valid = '0;
    lane_id = '0;
    out_ready = '1;
    rst_n = 1'b0;
    core_assert_edge = clk_edges;
`ifdef TILE
    credit_return = '0;
    rsp_valid = '0;
    rsp_new = '1;
    cfg_window_enable = 1'b1;
    cfg_partition = '0;
    cfg_hash_seed = '0;
    lane_stop = 1'b1;
    tile_clear = 1'b0;
    for (int stage = 0; stage < 4; stage++) answer_valid[stage] = '0;
    credit_pipe[0] = '0;
    credit_pipe[1] = '0;
    $display("reset: rst_n low for %0d cycles", CORE_RESET_CYCLES);
`else
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_rst_n = 1'b0;
    reg_assert_edge = reg_edges;
    $display("reset: rst_n low for %0d clk cycles, reg_rst_n low for %0d reg_clk cycles",
             CORE_RESET_CYCLES, REG_RESET_CYCLES);
`endif

    // Release each reset after its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_edge = clk_edges;
      end
`ifndef TILE
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        while (clk_edges < core_assert_edge + CORE_RESET_CYCLES) @(posedge clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_release_edge = reg_edges;
      end
`endif
    join
    $display("reset: released at clk edge %0d", clk_edges);

`ifdef TILE
    // Clear the tile and open its lanes, as the sequencer does after a reset
    repeat (140) @(negedge clk);
    tile_clear = 1'b1;
    @(negedge clk);
    tile_clear = 1'b0;
    repeat (2) @(negedge clk);
    lane_stop = 1'b0;
`else
    // Read the ID register in the first reg_clk cycle after the reset
    @(negedge reg_clk);
    reg_req = 1'b1;
    begin
      int waited;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < ACCESS_CYCLES) begin
        @(negedge reg_clk);
        waited++;
      end
      if (reg_ack !== 1'b1) fail($sformatf("no reg_ack within %0d reg_clk cycles", ACCESS_CYCLES));
      else if (reg_rdata !== 32'h4643_5501) fail($sformatf("ID reads %h", reg_rdata));
      else $display("reset: ID read after %0d reg_clk cycles", waited);
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < ACCESS_CYCLES) begin
        @(negedge reg_clk);
        waited++;
      end
      if (reg_ack !== 1'b0) fail("reg_ack stays up after the request drops");
    end
`endif

    // Wait for the lanes to open
    opened = 0;
    while (lane_ready !== '1 && clk_edges < core_release_edge + OPEN_TIMEOUT) @(negedge clk);
    if (lane_ready !== '1) fail($sformatf("lanes still closed %0d cycles after the reset", OPEN_TIMEOUT));
    else $display("reset: lanes open %0d cycles after the reset", clk_edges - core_release_edge);

    // Send one batch of new vertices on every tile
    for (int lane = 0; lane < LANES; lane++) lane_id[32*lane+:32] = 32'(lane * 11 + 3);
    lane_valid = '1;
    @(negedge clk);
    lane_valid = '0;
    $display("reset: sent %0d new vertices", LANES);

    // Run on and count what is emitted
    while (clk_edges < core_release_edge + run_cycles) @(negedge clk);
    if (emitted != LANES) fail($sformatf("%0d vertices emitted, %0d expected", emitted, LANES));
    else $display("reset: %0d vertices emitted", emitted);

    $display("reset: %0d cycles checked, %0d unknown samples, %0d errors", clk_edges - core_assert_edge,
             unknown_samples, errors);
    if (errors > 0) begin
      $display("reset: FAIL");
      $error("reset: %0d errors", errors);
    end else begin
      $display("reset: PASS");
    end
    $finish;
  end

endmodule
