// Cero-FCU unit testbench

`timescale 1ns / 1ps

module fcu_tb;
  import fcu_ref_model::*;

  localparam int TILES = 8;
  localparam int LANES = 8;
  localparam int CLEAR_ROWS = 128;
  localparam int RESET_REACH = 6;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int ACCESS_LIMIT = 12;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_HASH_SEED = 8'h03;
  localparam bit [7:0] ADDR_PARTITION = 8'h04;
  localparam bit [7:0] ADDR_WINDOW_DEPTH = 8'h05;
  localparam bit [7:0] ADDR_ACCEPTED_IDS = 8'h08;
  localparam bit [7:0] ADDR_FOREIGN_IDS = 8'h09;
  localparam bit [7:0] ADDR_BATCH_DUPLICATES = 8'h0A;
  localparam bit [7:0] ADDR_WINDOW_DUPLICATES = 8'h0B;
  localparam bit [7:0] ADDR_BITMAP_HITS = 8'h0C;
  localparam bit [7:0] ADDR_NEW_VERTICES = 8'h0D;
  localparam bit [7:0] ADDR_STALL_CYCLES = 8'h0E;
  localparam bit [31:0] UNIT_ID = 32'h4643_5501;

  localparam bit [31:0] STATUS_BUSY = 32'h1;
  localparam bit [31:0] STATUS_CLEARING = 32'h2;
  localparam bit [31:0] STATUS_FOREIGN_SEEN = 32'h4;
  localparam bit [31:0] STATUS_LANES_OPEN = 32'h8;

  // Lane stimulus kinds
  localparam int STREAM_NONE = 0;
  localparam int STREAM_CULLED = 1;
  localparam int STREAM_WORKLOAD = 2;
  localparam int STREAM_RANDOM = 3;
  localparam int STREAM_OLD = 4;

  // Clocks, resets and ports
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic [63:0] lane_valid = '0;
  logic [2047:0] lane_id = '0;
  logic [7:0] lane_ready;
  logic [63:0] out_valid;
  logic [2047:0] out_id;
  logic [255:0] out_offset;
  logic [7:0] out_ready = '0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  fcu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .lane_valid (lane_valid),
    .lane_id    (lane_id),
    .lane_ready (lane_ready),
    .out_valid  (out_valid),
    .out_id     (out_id),
    .out_offset (out_offset),
    .out_ready  (out_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "smoke";
  int unsigned seed = 1;
  realtime clk_period = 0.7407;
  realtime clk_high = 0.37035;
  realtime clk_low = 0.37035;
  realtime reg_period = 5.0;
  realtime reg_phase = 1.0;
  realtime next_clk_rise = 0;
  realtime next_reg_rise = 0;
  realtime last_reg_fall = -1;
  longint max_edges = 20000;
  bit verbose = 0;

  fcu_unit_model model = null;
  longint edge_count = 0;
  longint reg_edge_count = 0;

  // Batch offered on one tile
  class lane_batch;
    bit [7:0] valid = 0;
    bit [31:0] id [8] = '{default: 0};
    int gap = 0;
    bit once = 0;
  endclass

  // Lane drivers
  lane_batch lane_queue [TILES][$];
  lane_batch current [TILES] = '{default: null};
  bit offering [TILES] = '{default: 0};
  bit blind [TILES] = '{default: 1};
  int stream_kind [TILES] = '{default: STREAM_NONE};
  int gap_left [TILES] = '{default: 0};
  int stream_batches [TILES] = '{default: 0};
  longint accepted_ids_total = 0;
  longint accepted_batches_total = 0;
  longint survivors_total = 0;
  longint last_accept_edge [TILES] = '{default: 0};
  longint window_picks = 0;
  bit log_batches = 0;
  fcu_batch batch_log [$];
  longint stall_log [$];

  // Output side
  int ready_percent [TILES] = '{default: 100};
  bit out_waiting [TILES] = '{default: 0};
  bit [7:0] held_valid [TILES] = '{default: 0};
  bit [255:0] held_id [TILES] = '{default: 0};
  bit [31:0] held_offset [TILES] = '{default: 0};
  bit out_reset_seen [TILES] = '{default: 0};
  bit out_seen [TILES] = '{default: 0};
  bit [255:0] last_id [TILES] = '{default: 0};
  bit [31:0] last_offset [TILES] = '{default: 0};
  longint waiting_cycles = 0;
  longint last_output_edge = 0;
  int latency_max = 0;
  int latency_count = 0;
  int latency_runs = 0;
  int phase_latency_max = 0;
  bit latency_enabled = 0;

  // Reset and clear tracking
  int core_state = 1;
  longint core_reset_edge = 1;
  longint core_release_edge = 0;
  bit monitor_on = 0;
  bit clear_expected = 0;
  bit clear_from_reset = 0;
  longint clear_request_edge = 0;
  int closed_cycles = 0;
  int traversals = 0;
  bit [13:0] next_partition = 0;
  bit [17:0] next_seed = 0;
  bit next_window_enable = 1;
  bit stall_exact = 1;
  bit counters_exact = 1;

  // Register file as the host expects it
  bit reg_window_enable = 1;
  bit [17:0] reg_seed = 0;
  bit [13:0] reg_partition = 0;
  int window_depth = fcu_pkg::TILE_WINDOW_DEPTH;
  bit seed_unknown = 0;
  bit [17:0] seed_choices [2] = '{default: 0};

  // Register host
  bit host_abort = 0;
  bit ack_must_be_low = 0;
  int reg_reset_edges = 0;
  longint access_count = 0;
  int same_edge_collisions = 0;
  int access_wait_max = 0;

  // Vertices used in this traversal, and those emitted in the one that ended last
  bit used_local [262144] = '{default: 0};
  local_t ended_visited [$];

  // Register acknowledge and clear closing
  realtime last_clk_rise = 0;
  realtime clk_rise_period = 0;
  realtime ack_rise_time = -1;
  longint ack_rise_edge = -1;
  int ack_edges_after_fall = 0;
  realtime core_fall_time = 0;
  int reg_edges_after_fall = 0;
  int reg_edges_after_rise = 0;
  int ack_rises = 0;
  bit clear_in_flight = 0;
  int clear_close_checks = 0;

  // Print one error line
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic int popcount8(bit [7:0] value);
    int total = 0;
    for (int i = 0; i < 8; i++) begin
      total += value[i];
    end
    return total;
  endfunction

  // Clocks
  initial begin
    clk = 0;
    forever begin
      next_clk_rise = $realtime + clk_low;
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    next_reg_rise = reg_phase + reg_period / 2;
    #(reg_phase);
    forever begin
      #(reg_period / 2) reg_clk = ~reg_clk;
      if (!reg_clk) begin
        last_reg_fall = $realtime;
        next_reg_rise = $realtime + reg_period / 2;
      end
    end
  end

  // Move an asynchronous change off the rising edges, where its order against the clocks would be a race
  task automatic step_off_edges();
    while ((next_clk_rise - $realtime < 0.003 && $realtime - next_clk_rise < 0.003) ||
           (next_reg_rise - $realtime < 0.003 && $realtime - next_reg_rise < 0.003)) begin
      #0.01;
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    clk_rise_period = $realtime - last_clk_rise;
    last_clk_rise = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_edge_count <= reg_edge_count + 1;
    if (!reg_rst_n) begin
      reg_reset_edges <= reg_reset_edges + 1;
    end else begin
      reg_reset_edges <= 0;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (edge_count > max_edges) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, edge_count));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Fresh vertices
  function automatic local_t fresh_local();
    local_t value;
    do begin
      value = local_t'($urandom);
    end while (used_local[value]);
    used_local[value] = 1;
    return value;
  endfunction

  function automatic local_t fresh_local_in_bank(bit [4:0] bank);
    local_t value;
    int tries = 0;
    do begin
      value = local_in_bank(13'($urandom), bank, model.seed);
      tries++;
    end while (used_local[value] && tries < 100000);
    if (used_local[value]) begin
      fail($sformatf("no fresh local index left in bank %0d", bank));
    end
    used_local[value] = 1;
    return value;
  endfunction

  function automatic bit [31:0] vertex(local_t value);
    return {model.partition, value};
  endfunction

  // Recent survivor of a tile, inside the window
  // A stream offers one batch of a tile at a time, made after the previous one was accepted, so the
  // model's window is exactly the one that the batch meets, at whatever depth the build sets.
  function automatic bit pick_recent(int tile, output local_t value);
    int reach;
    reach = model.tiles[tile].window.size();
    if (reach <= 0) begin
      return 0;
    end
    value = model.tiles[tile].window[$urandom_range(reach - 1)];
    window_picks++;
    return 1;
  endfunction

  // Fill the repeat lanes of a stream batch
  function automatic void fill_repeats(int tile, lane_batch batch, bit [7:0] fresh_lanes);
    local_t value;
    for (int lane = 0; lane < 8; lane++) begin
      if (fresh_lanes[lane]) begin
        continue;
      end
      if ($urandom_range(1) == 0 && pick_recent(tile, value)) begin
        batch.id[lane] = vertex(value);
      end else begin
        int source;
        do begin
          source = $urandom_range(7);
        end while (!fresh_lanes[source]);
        batch.id[lane] = batch.id[source];
      end
    end
  endfunction

  function automatic bit [7:0] random_lanes(int count);
    bit [7:0] lanes = 0;
    while (popcount8(lanes) < count) begin
      lanes[$urandom_range(7)] = 1;
    end
    return lanes;
  endfunction

  // Next batch of a stream
  function automatic lane_batch stream_batch(int tile);
    lane_batch batch = new();
    batch.valid = 8'hFF;
    batch.gap = 0;
    case (stream_kind[tile])
      STREAM_CULLED: begin
        int fresh_count = (stream_batches[tile] % 3 == 2) ? 2 : 3;
        bit [7:0] fresh_lanes = random_lanes(fresh_count);
        for (int lane = 0; lane < 8; lane++) begin
          if (fresh_lanes[lane]) begin
            batch.id[lane] = vertex(fresh_local());
          end
        end
        fill_repeats(tile, batch, fresh_lanes);
      end
      STREAM_WORKLOAD: begin
        // Give every bank one new vertex per cycle: tile t takes group t+k+cycle for k = 0 to 3,
        // bank k within that group
        bit [7:0] fresh_lanes = random_lanes(4);
        int k = 0;
        longint rotation = edge_count;
        for (int lane = 0; lane < 8; lane++) begin
          if (fresh_lanes[lane]) begin
            bit [2:0] group = 3'((tile + k + rotation) % 8);
            bit [4:0] bank = {k[1:0], group};
            batch.id[lane] = vertex(fresh_local_in_bank(bank));
            k++;
          end
        end
        fill_repeats(tile, batch, fresh_lanes);
      end
      STREAM_OLD: begin
        // Repeat the oldest entries, so that hits meet every slack as the earlier batches push
        bit [7:0] fresh_lanes = random_lanes(3);
        int size = model.tiles[tile].window.size();
        for (int lane = 0; lane < 8; lane++) begin
          if (fresh_lanes[lane] || size == 0) begin
            batch.id[lane] = vertex(fresh_local());
          end else begin
            int low = (size > 20) ? size - 20 : 0;
            batch.id[lane] = vertex(model.tiles[tile].window[$urandom_range(size - 1, low)]);
          end
        end
      end
      STREAM_RANDOM: begin
        batch.valid = 8'($urandom);
        if (batch.valid == 0) begin
          batch.valid = 8'h01;
        end
        batch.gap = ($urandom_range(3) == 0) ? $urandom_range(4) : 0;
        for (int lane = 0; lane < 8; lane++) begin
          int choice = $urandom_range(9);
          local_t value;
          if (choice < 5) begin
            batch.id[lane] = vertex(fresh_local());
          end else if (choice < 7 && pick_recent(tile, value)) begin
            batch.id[lane] = vertex(value);
          end else if (choice < 8 && lane > 0) begin
            batch.id[lane] = batch.id[$urandom_range(lane - 1)];
          end else if (choice < 9) begin
            batch.id[lane] = {14'($urandom), local_t'($urandom)};
          end else begin
            batch.id[lane] = vertex(local_t'($urandom_range(255)));
          end
        end
      end
      default: begin
      end
    endcase
    stream_batches[tile]++;
    return batch;
  endfunction

  // Lane, output and reset checks, once per clk cycle ahead of the next rising edge
  always @(negedge clk) begin
    if (model != null) begin
      clock_cycle();
    end
  end

  function automatic void clock_cycle();
    longint upcoming;
    upcoming = edge_count + 1;
    model.edge_now = upcoming;

    // Track the core reset
    if (core_state == 1 && upcoming > core_reset_edge + RESET_REACH) begin
      core_state = 2;
      monitor_on = 1;
      model.discard();
      foreach (out_waiting[t]) begin
        out_waiting[t] = 0;
        out_reset_seen[t] = 0;
        out_seen[t] = 0;
      end
      clear_expected = 1;
      clear_from_reset = 1;
      reg_window_enable = 1;
      reg_seed = 0;
      reg_partition = 0;
      next_partition = 0;
      next_seed = 0;
      next_window_enable = 1;
    end
    if (core_state == 2) begin
      if (out_valid !== '0) begin
        fail($sformatf("out_valid 0x%016h during reset or the clear after it", out_valid));
      end
      if (!rst_n && lane_ready !== '0) begin
        fail($sformatf("lane_ready 0x%02h during reset", lane_ready));
      end
    end

    // Clear progress
    if (lane_ready === '0) begin
      closed_cycles++;
    end else begin
      if (core_state == 2 && rst_n) begin
        if (upcoming - core_release_edge < CLEAR_ROWS) begin
          fail($sformatf("lanes reopened %0d cycles after reset release, before a clear could finish",
                         upcoming - core_release_edge));
        end
        finish_clear();
        core_state = 0;
      end else if (core_state == 0 && clear_expected) begin
        if (closed_cycles >= CLEAR_ROWS) begin
          finish_clear();
        end else if (upcoming > clear_request_edge + 4) begin
          fail($sformatf("lanes open %0d cycles after the clear was acknowledged, closed for only %0d",
                         upcoming - clear_request_edge, closed_cycles));
          clear_expected = 0;
        end
      end
      closed_cycles = 0;
    end

    if (monitor_on) begin
      if ($isunknown(lane_ready) || $isunknown(out_valid)) begin
        fail($sformatf("lane_ready 0x%02h or out_valid 0x%016h unknown after reset", lane_ready, out_valid));
      end
      check_outputs(upcoming);
    end
    drive_outputs();
    drive_lanes(upcoming);
  endfunction

  // Start the next traversal in the model
  function automatic void finish_clear();
    if (!clear_from_reset) begin
      model.drain(edge_count + 1);
    end
    emitted_list(ended_visited, 256);
    model.new_traversal(next_partition, next_seed, next_window_enable);
    used_local = '{default: 0};
    clear_expected = 0;
    clear_from_reset = 0;
    traversals++;
  endfunction

  // Compare offered outputs with the model
  // out_id and out_offset have a meaning outside the reset, from a few cycles after its release at the pin
  function automatic bit outputs_defined(longint upcoming);
    return core_state == 0 || (core_state == 2 && rst_n && upcoming > core_release_edge + RESET_REACH + 2);
  endfunction

  function automatic void check_idle_lanes(int t, bit [7:0] valid_now, bit [255:0] id_now, bit [31:0] offset_now);
    if (valid_now != 0) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (!valid_now[lane] && id_now[32*lane+:32] != {model.partition, 18'd0}) begin
          fail($sformatf("tile %0d out_id[%0d] 0x%08h on an idle lane beside valid ones, expected 0x%08h", t, lane,
                         id_now[32*lane+:32], {model.partition, 18'd0}));
          break;
        end
      end
    end else if (out_seen[t]) begin
      if (id_now != last_id[t] || offset_now != last_offset[t]) begin
        fail($sformatf("tile %0d out_id or out_offset changed with out_valid 0: offset %0d, last output's %0d", t,
                       offset_now, last_offset[t]));
        last_id[t] = id_now;
        last_offset[t] = offset_now;
      end
    end else if (id_now != 0 || offset_now != 0) begin
      fail($sformatf("tile %0d out_id or out_offset not 0 before its first output after reset (offset %0d)", t,
                     offset_now));
      out_seen[t] = 1;
      last_id[t] = id_now;
      last_offset[t] = offset_now;
    end
  endfunction

  function automatic void check_outputs(longint upcoming);
    for (int t = 0; t < TILES; t++) begin
      bit [7:0] valid_now = out_valid[8*t+:8];
      bit [255:0] id_now = out_id[256*t+:256];
      bit [31:0] offset_now = out_offset[32*t+:32];
      bit defined = outputs_defined(upcoming);
      if (^{out_valid[8*t+:8]} === 1'bx) begin
        fail($sformatf("tile %0d out_valid unknown", t));
        continue;
      end
      if (defined && ($isunknown(out_id[256*t+:256]) || $isunknown(out_offset[32*t+:32]))) begin
        fail($sformatf("tile %0d out_id or out_offset unknown", t));
        continue;
      end
      if (defined) begin
        check_idle_lanes(t, valid_now, id_now, offset_now);
      end
      if (out_waiting[t]) begin
        bit changed = (valid_now != held_valid[t]) || (offset_now != held_offset[t]) || (id_now != held_id[t]);
        waiting_cycles++;
        if (changed) begin
          if (core_state == 1 && valid_now == 0) begin
            out_reset_seen[t] = 1;
          end else begin
            fail($sformatf("tile %0d output changed while waiting: valid 0x%02h offset %0d, was 0x%02h offset %0d",
                           t, valid_now, offset_now, held_valid[t], held_offset[t]));
          end
        end
        continue;
      end
      if (valid_now != 0) begin
        bit [31:0] ids [8];
        fcu_batch batch;
        if (out_reset_seen[t]) begin
          fail($sformatf("tile %0d offered an output after its reset had acted", t));
        end
        out_seen[t] = 1;
        last_id[t] = id_now;
        last_offset[t] = offset_now;
        for (int lane = 0; lane < 8; lane++) begin
          ids[lane] = id_now[32*lane+:32];
        end
        if (verbose) begin
          $display("[%0t] edge %0d tile %0d output 0x%02h offset %0d ids %p", $realtime, upcoming, t, valid_now,
                   offset_now, ids);
        end
        batch = model.output_offered(t, valid_now, ids, offset_now, upcoming);
        last_output_edge = upcoming;
        if (batch != null) begin
          int latency = int'(upcoming - batch.accept_edge);
          latency_count++;
          if (latency_enabled && latency > latency_max) begin
            latency_max = latency;
          end
          if (latency_enabled && latency > phase_latency_max) begin
            phase_latency_max = latency;
          end
        end
      end
    end
  endfunction

  // Choose out_ready and note what the next edge takes
  function automatic void drive_outputs();
    for (int t = 0; t < TILES; t++) begin
      bit ready = ($urandom_range(99) < ready_percent[t]);
      bit [7:0] valid_now = out_valid[8*t+:8];
      out_ready[t] = ready;
      if (monitor_on && core_state != 2 && valid_now != 0 && !$isunknown(valid_now)) begin
        out_waiting[t] = !ready;
        held_valid[t] = valid_now;
        held_id[t] = out_id[256*t+:256];
        held_offset[t] = out_offset[32*t+:32];
      end else begin
        out_waiting[t] = 0;
      end
    end
  endfunction

  // Offer batches and account for those that the next edge takes
  function automatic void drive_lanes(longint upcoming);
    for (int t = 0; t < TILES; t++) begin
      bit drive;
      bit ready_now = (lane_ready[t] === 1'b1);
      if (!offering[t]) begin
        if (gap_left[t] > 0) begin
          gap_left[t]--;
        end else if (lane_queue[t].size() > 0) begin
          current[t] = lane_queue[t].pop_front();
          if (current[t].gap > 0) begin
            gap_left[t] = current[t].gap - 1;
            current[t].gap = 0;
            lane_queue[t].push_front(current[t]);
          end else begin
            offering[t] = 1;
          end
        end else if (stream_kind[t] != STREAM_NONE) begin
          current[t] = stream_batch(t);
          if (current[t].gap > 0) begin
            gap_left[t] = current[t].gap - 1;
          end
          offering[t] = 1;
        end
      end
      if (offering[t] && gap_left[t] > 0) begin
        gap_left[t]--;
        drive = 0;
      end else begin
        drive = offering[t] && (blind[t] || ready_now || current[t].once);
      end
      if (drive) begin
        lane_valid[8*t+:8] = current[t].valid;
        for (int lane = 0; lane < 8; lane++) begin
          lane_id[256*t+32*lane+:32] = current[t].id[lane];
        end
      end else begin
        lane_valid[8*t+:8] = '0;
        lane_id[256*t+:256] = {8{$urandom}};
      end
      if (!monitor_on) begin
        continue;
      end
      if (drive && !ready_now && core_state != 1) begin
        model.count.stall_cycles++;
        if (log_batches) begin
          stall_log.push_back(upcoming);
        end
        if (core_state == 2) begin
          stall_exact = 0;
        end
      end
      if (drive && !ready_now && core_state == 1) begin
        stall_exact = 0;
      end
      if (drive && ready_now) begin
        fcu_batch batch;
        if (core_state == 2) begin
          fail($sformatf("tile %0d lane_ready 1 while its logic is in reset", t));
        end
        batch = model.accept(t, current[t].valid, current[t].id, upcoming);
        if (log_batches) begin
          batch_log.push_back(batch);
        end
        if (verbose) begin
          $display("[%0t] edge %0d tile %0d accepted 0x%02h %p", $realtime, upcoming, t, current[t].valid,
                   current[t].id);
        end
        offering[t] = 0;
        accepted_ids_total += popcount8(current[t].valid);
        accepted_batches_total++;
        survivors_total += batch.survivor.size();
        last_accept_edge[t] = upcoming;
      end

      // Withdraw a batch that is offered for one cycle only
      if (drive && offering[t] && current[t].once) begin
        offering[t] = 0;
      end
    end
  endfunction

  // Register host: one four-phase access, started at a reg_clk falling edge
  // A single process performs every access, so the handshake is built once and not at every call.
  bit host_start = 0;
  bit host_finished = 0;
  bit host_write = 0;
  bit [7:0] host_address = 0;
  bit [31:0] host_data = 0;
  int host_hold = 0;
  bit [31:0] host_read_data = 0;
  bit host_done = 0;

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit done, input int hold = 0);
    host_write = write;
    host_address = address;
    host_data = data;
    host_hold = hold;
    host_finished = 0;
    host_start = 1;
    wait (host_finished);
    read_data = host_read_data;
    done = host_done;
  endtask

  initial begin
    forever begin
      wait (host_start);
      host_start = 0;
      perform_access(host_write, host_address, host_data, host_read_data, host_done, host_hold);
      host_finished = 1;
    end
  end

  task automatic perform_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                output bit [31:0] read_data, output bit done, input int hold);
    int waited = 0;
    int counted = 0;
    done = 0;
    read_data = '0;
    if ($realtime != last_reg_fall) begin
      @(negedge reg_clk);
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    ack_must_be_low = 0;
    access_count++;
    clear_in_flight = write && address == ADDR_CONTROL && data[1];
    while (1) begin
      @(negedge reg_clk);
      if (host_abort) begin
        reg_req = 0;
        return;
      end
      waited++;
      if (rst_n && core_state == 0) begin
        counted++;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      if (counted > ACCESS_LIMIT) begin
        fail($sformatf("no reg_ack %0d reg_clk cycles after reg_req (address 0x%02h)", counted, address));
        reg_req = 0;
        return;
      end
      if (waited > 400) begin
        fail($sformatf("access to 0x%02h never acknowledged", address));
        reg_req = 0;
        return;
      end
    end
    read_data = reg_rdata;
    if (counted == waited && waited > access_wait_max) begin
      access_wait_max = waited;
    end
    if (write && read_data !== '0) begin
      fail($sformatf("reg_rdata 0x%08h after a write to 0x%02h", read_data, address));
    end

    // Keep the request a while, during which reg_ack must stay 1
    for (int n = 0; n < hold && !host_abort; n++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1 && !host_abort) begin
        fail($sformatf("reg_ack fell while reg_req was held after an access to 0x%02h, %0d reg_clk edges after rst_n fell",
                       address, reg_edges_after_fall));
        break;
      end
    end
    reg_req = 0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (host_abort) begin
        return;
      end
      if (waited > 40) begin
        fail($sformatf("reg_ack stuck at 1 after an access to 0x%02h", address));
        return;
      end
    end while (reg_ack !== 1'b0);
    done = 1;
    @(negedge reg_clk);
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    bit done;
    reg_access(1, address, data, ignored, done);
    if (done) begin
      note_write(address, data);
    end
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    bit done;
    reg_access(0, address, 0, data, done);
  endtask

  // Follow a performed write in the expected register file
  function automatic void note_write(bit [7:0] address, bit [31:0] data);
    case (address)
      ADDR_CONTROL: begin
        reg_window_enable = data[0];
        if (data[2]) begin
          model.clear_counts();
        end
      end
      ADDR_STATUS: begin
        if (data[2]) begin
          model.foreign_seen = 0;
        end
      end
      ADDR_HASH_SEED: begin
        reg_seed = data[17:0];
        seed_unknown = 0;
      end
      ADDR_PARTITION: begin
        reg_partition = data[13:0];
      end
      default: begin
      end
    endcase
  endfunction

  // Expected value of a register; returns 0 where the value is not known exactly
  function automatic bit expected_value(bit [7:0] address, output bit [31:0] value);
    value = 0;
    case (address)
      ADDR_ID: value = UNIT_ID;
      ADDR_CONTROL: value = {31'd0, reg_window_enable};
      ADDR_HASH_SEED: begin
        value = {14'd0, reg_seed};
        return !seed_unknown;
      end
      ADDR_PARTITION: value = {18'd0, reg_partition};
      ADDR_WINDOW_DEPTH: value = window_depth;
      ADDR_ACCEPTED_IDS: value = model.count.accepted;
      ADDR_FOREIGN_IDS: value = model.count.foreign;
      ADDR_BATCH_DUPLICATES: value = model.count.batch_duplicates;
      ADDR_WINDOW_DUPLICATES: value = model.count.window_duplicates;
      ADDR_BITMAP_HITS: value = model.count.bitmap_hits;
      ADDR_NEW_VERTICES: value = model.count.new_vertices;
      ADDR_STALL_CYCLES: begin
        value = model.count.stall_cycles;
        return stall_exact && counters_exact;
      end
      ADDR_STATUS: value = STATUS_LANES_OPEN | (model.foreign_seen ? STATUS_FOREIGN_SEEN : 0);
      default: value = 0;
    endcase
    if (address >= ADDR_ACCEPTED_IDS && address <= ADDR_NEW_VERTICES) begin
      return counters_exact;
    end
    return 1;
  endfunction

  task automatic check_register(input bit [7:0] address, input string name);
    bit [31:0] seen;
    bit [31:0] expected;
    reg_read(address, seen);
    if (address == ADDR_HASH_SEED && seed_unknown) begin
      if (seen != {14'd0, seed_choices[0]} && seen != {14'd0, seed_choices[1]}) begin
        fail($sformatf("HASH_SEED reads 0x%08h, expected 0x%05h or 0x%05h", seen, seed_choices[0],
                       seed_choices[1]));
      end
      reg_seed = seen[17:0];
      seed_unknown = 0;
      return;
    end
    if (expected_value(address, expected) && seen !== expected) begin
      fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", name, address, seen, expected));
    end
  endtask

  task automatic check_counters(input string where);
    $display("[%0t] %s: checking counters (accepted %0d, new %0d, hits %0d)", $realtime, where,
             model.count.accepted, model.count.new_vertices, model.count.bitmap_hits);
    check_register(ADDR_ACCEPTED_IDS, "ACCEPTED_IDS");
    check_register(ADDR_FOREIGN_IDS, "FOREIGN_IDS");
    check_register(ADDR_BATCH_DUPLICATES, "BATCH_DUPLICATES");
    check_register(ADDR_WINDOW_DUPLICATES, "WINDOW_DUPLICATES");
    check_register(ADDR_BITMAP_HITS, "BITMAP_HITS");
    check_register(ADDR_NEW_VERTICES, "NEW_VERTICES");
    check_register(ADDR_STALL_CYCLES, "STALL_CYCLES");
    check_register(ADDR_STATUS, "STATUS");
  endtask

  // Waits on the core clock
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit lanes_idle();
    for (int t = 0; t < TILES; t++) begin
      if (offering[t] || lane_queue[t].size() > 0 || stream_kind[t] != STREAM_NONE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void set_ready(int percent);
    foreach (ready_percent[t]) begin
      ready_percent[t] = percent;
    end
  endfunction

  function automatic void set_blind(bit value);
    foreach (blind[t]) begin
      blind[t] = value;
    end
  endfunction

  function automatic void stop_streams();
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_NONE;
    end
  endfunction

  // Let every batch leave, then settle the model
  task automatic drain(input string where);
    int quiet = 0;
    int waited = 0;
    stop_streams();
    set_ready(100);
    while (!lanes_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%s: lanes never took the queued batches", where));
        return;
      end
    end
    // Stop after 20 quiet cycles once no batch in flight can still give an output
    while (quiet < 80 && (quiet < 20 || model.output_owed())) begin
      @(negedge clk);
      quiet = (out_valid === '0) ? quiet + 1 : 0;
      waited++;
      if (waited > 8000) begin
        fail($sformatf("%s: outputs never stopped", where));
        return;
      end
    end
    model.drain(edge_count + 1);
  endtask

  task automatic wait_lanes_open(input string where);
    int waited = 0;
    while (clear_expected || core_state != 0 || lane_ready !== 8'hFF) begin
      @(negedge clk);
      waited++;
      if (waited > 6000) begin
        fail($sformatf("%s: lanes did not open (lane_ready 0x%02h)", where, lane_ready));
        return;
      end
    end
  endtask

  // Run a clear from the register port
  task automatic clear_traversal(input string where);
    $display("[%0t] %s: clear", $realtime, where);
    next_partition = reg_partition;
    next_seed = reg_seed;
    next_window_enable = reg_window_enable;
    reg_write(ADDR_CONTROL, {30'd0, 1'b1, reg_window_enable});
    clear_request_edge = edge_count + 1;
    clear_expected = 1;
    wait_lanes_open(where);
  endtask

  task automatic set_config(input bit window_enable, input bit [13:0] partition, input bit [17:0] seed_value);
    reg_write(ADDR_CONTROL, {31'd0, window_enable});
    reg_write(ADDR_PARTITION, {18'd0, partition});
    reg_write(ADDR_HASH_SEED, {14'd0, seed_value});
    clear_traversal("configuration");
  endtask

  // Zero the counters with no batch across the cut: lanes quiet from a STATUS read with BUSY 0 to reg_ack
  task automatic reset_counters();
    bit [31:0] status;
    int tries = 0;
    if (!lanes_idle()) begin
      fail("counter reset asked for with batches still queued on the lanes");
    end
    do begin
      reg_read(ADDR_STATUS, status);
      tries++;
    end while ((status & STATUS_BUSY) != 0 && tries < 20);
    if ((status & STATUS_BUSY) != 0) begin
      fail($sformatf("STATUS 0x%08h still BUSY after %0d reads with the lanes quiet", status, tries));
    end
    reg_write(ADDR_CONTROL, {29'd0, 1'b1, 1'b0, reg_window_enable});
    stall_exact = 1;
    counters_exact = 1;
  endtask

  // Core reset at the pin, held for a number of clk cycles
  task automatic core_reset(input int length);
    step_off_edges();
    $display("[%0t] core reset for %0d cycles", $realtime, length);
    rst_n = 0;
    if (core_state != 2) begin
      core_state = 1;
    end
    core_reset_edge = edge_count + 1;
    #(clk_period * length);
    step_off_edges();
    rst_n = 1;
    core_release_edge = edge_count + 1;
  endtask

  // Register-port reset, held for a number of reg_clk cycles
  task automatic register_reset(input int length);
    step_off_edges();
    $display("[%0t] register-port reset for %0d reg_clk cycles", $realtime, length);
    reg_rst_n = 0;
    host_abort = 1;
    #(reg_period * length);
    step_off_edges();
    reg_rst_n = 1;

    // Start the next access in the first reg_clk cycle after the release is seen
    @(posedge reg_clk);
    @(negedge reg_clk);
    host_abort = 0;
  endtask

  // reg_ack must stay low from the second reg_clk edge of a register-port reset
  always @(negedge reg_clk) begin
    if (!reg_rst_n && reg_reset_edges >= 2) begin
      ack_must_be_low = 1;
    end
    if (ack_must_be_low && reg_ack !== 1'b0) begin
      fail("reg_ack high during or after a register-port reset, before a new access");
      ack_must_be_low = 0;
    end
  end

  // Read data at each rise of reg_ack
  // A register-port reset aborts the host, so a read acknowledged at the first reg_clk edge of that reset is
  // checked here. Besides ID and WINDOW_DEPTH, which never change, only a register that a test holds still and
  // names in watched_address is compared.
  bit read_held = 0;
  bit [7:0] read_address = 0;
  bit ack_was_high = 0;
  bit watch_on = 0;
  bit [7:0] watched_address = 0;
  bit [31:0] watched_value = 0;
  int read_rises_checked = 0;
  bit [31:0] read_rise_data = 0;

  // Sample the request at the edge, as the unit does
  always @(posedge reg_clk) begin
    read_held = reg_req === 1'b1 && reg_we === 1'b0;
    read_address = reg_addr;
  end

  // Compare reg_rdata once reg_ack has risen
  always @(negedge reg_clk) begin
    bit [31:0] expected;
    bit known;
    if (reg_ack === 1'b1 && !ack_was_high && read_held) begin
      known = 1;
      case (read_address)
        ADDR_ID: expected = UNIT_ID;
        ADDR_WINDOW_DEPTH: expected = window_depth;
        default: begin
          known = watch_on && read_address == watched_address;
          expected = watched_value;
        end
      endcase
      read_rise_data = reg_rdata;
      if (known) begin
        read_rises_checked++;
        if (reg_rdata !== expected) begin
          fail($sformatf("reg_rdata 0x%08h as reg_ack rose for a read of 0x%02h, expected 0x%08h (%s)", reg_rdata,
                         read_address, expected,
                         reg_rst_n ? "reg_rst_n high" : $sformatf("reg_clk edge %0d of a register-port reset",
                                                                   reg_reset_edges)));
        end
      end
    end
    ack_was_high = reg_ack === 1'b1;
  end

  // Count reg_clk edges from each edge of rst_n
  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    reg_edges_after_fall = 0;
  end

  always @(posedge rst_n) begin
    reg_edges_after_rise = 0;
  end

  always @(posedge reg_clk) begin
    reg_edges_after_fall++;
    if (rst_n) begin
      reg_edges_after_rise++;
    end
  end

  // Check reg_ack against the core reset and the lanes against an acknowledged clear
  // From the third reg_clk edge after rst_n falls, reg_ack must not rise until the core is out of reset.
  // A redone access needs the release to cross into clk and its acknowledge to cross back, so a rise in
  // the first two reg_clk edges after rst_n rises is still one from before the reset.
  // The core performs an access before it raises its acknowledge, so a clear command lies before the rise
  // of reg_ack, and its lanes close at most two cycles later. The check allows one cycle more, for the
  // sampling of lane_ready.
  function automatic bit ack_barred();
    return reg_edges_after_fall >= 3 && (!rst_n || reg_edges_after_rise < 2);
  endfunction

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_edge = edge_count;
    ack_edges_after_fall = reg_edges_after_fall;
    ack_rises++;
    if (model != null && ack_barred()) begin
      fail($sformatf("reg_ack rose at the reg_clk edge %0d after rst_n fell, while the core was in reset",
                     reg_edges_after_fall));
    end
    if (model != null && clear_in_flight) begin
      repeat (2) @(posedge clk);
      @(negedge clk);
      clear_close_checks++;
      if (lane_ready !== '0) begin
        fail($sformatf("lane_ready 0x%02h two cycles after reg_ack rose for a clear command", lane_ready));
      end
    end
  end

  // Queue one batch
  function automatic void offer(int tile, bit [7:0] valid, bit [31:0] id [8], int gap = 0, bit once = 0);
    lane_batch batch = new();
    batch.valid = valid;
    batch.id = id;
    batch.gap = gap;
    batch.once = once;
    lane_queue[tile].push_back(batch);
  endfunction

  function automatic void offer_locals(int tile, local_t values [$], int gap = 0, bit once = 0);
    bit [31:0] id [8];
    bit [7:0] valid = 0;
    foreach (values[i]) begin
      if (i < 8) begin
        id[i] = vertex(values[i]);
        valid[i] = 1;
      end
    end
    offer(tile, valid, id, gap, once);
  endfunction

  task automatic wait_queues_empty();
    int waited = 0;
    while (!lanes_idle() && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Run start: reset both domains from whatever state they hold
  task automatic power_up();
    lane_valid = {2{$urandom}};
    rst_n = 0;
    reg_rst_n = 0;
    core_state = 1;
    core_reset_edge = 1;
    repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    core_release_edge = edge_count + 1;
    wait_lanes_open("power-up");
    check_register(ADDR_ID, "ID");
    reg_read(ADDR_WINDOW_DEPTH, window_depth);
    model.window_depth = window_depth;
    $display("[%0t] lanes open, WINDOW_DEPTH %0d", $realtime, window_depth);
    if (window_depth != fcu_pkg::TILE_WINDOW_DEPTH) begin
      fail($sformatf("WINDOW_DEPTH reads %0d, the build sets %0d", window_depth, fcu_pkg::TILE_WINDOW_DEPTH));
    end
    if (window_depth < 8 || window_depth > 48) begin
      fail($sformatf("WINDOW_DEPTH %0d outside 8 to 48", window_depth));
    end
  endtask

  // Emitted vertices of the running traversal
  function automatic void emitted_list(output local_t values [$], input int limit);
    values.delete();
    foreach (model.touched[i]) begin
      if (values.size() < limit && model.is_visited(model.touched[i])) begin
        values.push_back(model.touched[i]);
      end
    end
  endfunction

  task automatic resend(input local_t values [$]);
    for (int n = 0; n < values.size(); n += 8) begin
      local_t chunk [$];
      for (int lane = 0; lane < 8 && n + lane < values.size(); lane++) begin
        chunk.push_back(values[n + lane]);
        used_local[values[n + lane]] = 1;
      end
      offer_locals(n / 8 % 8, chunk);
    end
  endtask

  // Smoke: a few batches on some tiles, then the same vertices after a clear
  task automatic test_smoke();
    local_t sent [$];
    set_blind(0);
    for (int n = 0; n < 40; n++) begin
      int tile = $urandom_range(3) * 2;
      local_t values [$];
      for (int lane = 0; lane < 8; lane++) begin
        if (lane > 0 && $urandom_range(3) == 0) begin
          values.push_back(values[$urandom_range(lane - 1)]);
        end else if (sent.size() > 0 && $urandom_range(3) == 0) begin
          values.push_back(sent[$urandom_range(sent.size() - 1)]);
        end else begin
          values.push_back(fresh_local());
          sent.push_back(values[$]);
        end
      end
      offer_locals(tile, values, $urandom_range(2));
    end
    drain("smoke first traversal");
    check_counters("smoke");
    clear_traversal("smoke");
    resend(sent);
    drain("smoke second traversal");
    check_counters("smoke second traversal");
  endtask

  // Throughput on a stream of the given kind; returns IDs per cycle and survivors per cycle
  task automatic measure_stream(input int kind, input int warm_up, input int window, output real ids_per_cycle,
                                output real survivors_per_cycle);
    longint ids_start;
    longint survivors_start;
    set_blind(1);
    set_ready(100);
    foreach (stream_kind[t]) begin
      stream_kind[t] = kind;
    end
    cycles(warm_up);
    ids_start = accepted_ids_total;
    survivors_start = survivors_total;
    cycles(window);
    ids_per_cycle = real'(accepted_ids_total - ids_start) / window;
    survivors_per_cycle = real'(survivors_total - survivors_start) / window;
    stop_streams();
  endtask

  task automatic test_culled();
    real ids_per_cycle;
    real survivors_per_cycle;
    longint picks_start = window_picks;
    measure_stream(STREAM_CULLED, 500, 2000, ids_per_cycle, survivors_per_cycle);
    $display("[%0t] culled stream: %0.2f survivors per cycle, %0d repeats picked from the windows", $realtime,
             survivors_per_cycle, window_picks - picks_start);
    $display("FIGURE culled_ids_per_cycle %0.2f", ids_per_cycle);
    if (ids_per_cycle < 63.5) begin
      fail($sformatf("culled stream took %0.2f IDs per cycle, limit 63.5", ids_per_cycle));
    end
    drain("culled");
    $display("[%0t] culled stream: %0d window duplicates and %0d batch duplicates of %0d IDs", $realtime,
             model.count.window_duplicates, model.count.batch_duplicates, model.count.accepted);
    check_counters("culled");
  endtask

  // Bank busy is taken from the ports: every survivor that the model sees accepted costs its bank one
  // test-and-set, so survivors per cycle over 32 banks is the busy fraction.
  // Read the counters while the workload runs
  // A counter counts an ID later than the model, which counts at acceptance, so the model's value at the
  // acknowledge bounds it from above. Bitmap hits and new vertices are bounded by the survivors.
  task automatic counters_in_traffic(input int rounds);
    bit [7:0] addresses [6] = '{ADDR_ACCEPTED_IDS, ADDR_FOREIGN_IDS, ADDR_BATCH_DUPLICATES,
                                ADDR_WINDOW_DUPLICATES, ADDR_BITMAP_HITS, ADDR_NEW_VERTICES};
    bit [31:0] previous [6] = '{default: 0};
    $display("[%0t] reading the counters during traffic", $realtime);
    set_blind(1);
    set_ready(100);
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_WORKLOAD;
    end
    for (int round = 0; round < rounds; round++) begin
      foreach (addresses[i]) begin
        bit [31:0] seen;
        bit [31:0] bound;
        reg_read(addresses[i], seen);
        case (addresses[i])
          ADDR_ACCEPTED_IDS: bound = model.count.accepted;
          ADDR_FOREIGN_IDS: bound = model.count.foreign;
          ADDR_BATCH_DUPLICATES: bound = model.count.batch_duplicates;
          ADDR_WINDOW_DUPLICATES: bound = model.count.window_duplicates;
          default: bound = model.survivors;
        endcase
        if (seen < previous[i]) begin
          fail($sformatf("counter 0x%02h went back from %0d to %0d during traffic", addresses[i], previous[i], seen));
        end
        if (seen > bound) begin
          fail($sformatf("counter 0x%02h reads %0d during traffic, above the model's %0d", addresses[i], seen, bound));
        end
        previous[i] = seen;
      end
    end
    if (previous[0] == 0) begin
      fail("ACCEPTED_IDS still 0 during traffic");
    end
    stop_streams();
  endtask

  task automatic test_workload();
    real ids_per_cycle;
    real survivors_per_cycle;
    measure_stream(STREAM_WORKLOAD, 500, 2000, ids_per_cycle, survivors_per_cycle);
    $display("FIGURE workload_ids_per_cycle %0.2f", ids_per_cycle);
    $display("[%0t] workload: %0d window duplicates and %0d batch duplicates of %0d IDs", $realtime,
             model.count.window_duplicates, model.count.batch_duplicates, model.count.accepted);
    $display("FIGURE bank_busy_pct %0.1f", 100.0 * survivors_per_cycle / 32.0);
    counters_in_traffic(3);
    drain("workload");
    check_counters("workload");
  endtask

  // Local indices for eight distinct banks
  function automatic void spread_banks(bit [4:0] banks [8], output local_t values [$]);
    values.delete();
    foreach (banks[i]) begin
      values.push_back(fresh_local_in_bank(banks[i]));
    end
  endfunction

  function automatic bit aligned_run(output local_t values [$]);
    local_t base;
    values.delete();
    for (int tries = 0; tries < 1000; tries++) begin
      bit clean = 1;
      base = {local_t'($urandom)} & 18'h3FFF8;
      for (int i = 0; i < 8; i++) begin
        if (used_local[base + i]) begin
          clean = 0;
        end
      end
      if (clean) begin
        for (int i = 0; i < 8; i++) begin
          used_local[base + i] = 1;
          values.push_back(base + i);
        end
        return 1;
      end
    end
    return 0;
  endfunction

  // Latency of contention-free batches, over the phase and over the run
  function automatic void start_latency();
    latency_enabled = 1;
    phase_latency_max = 0;
    latency_runs++;
  endfunction

  function automatic void end_latency(string where);
    latency_enabled = 0;
    $display("[%0t] %s: largest latency %0d cycles", $realtime, where, phase_latency_max);
    if (phase_latency_max > 18) begin
      fail($sformatf("%s: largest latency %0d cycles, limit 18", where, phase_latency_max));
    end
  endfunction

  task automatic test_latency();
    set_blind(0);
    set_ready(100);
    start_latency();

    // One batch at a time
    for (int n = 0; n < 64; n++) begin
      int tile = n % 8;
      local_t values [$];
      bit [4:0] banks [8];
      case (n % 4)
        0: begin
          void'(aligned_run(values));
        end
        1: begin
          bit [2:0] group = 3'($urandom);
          bit [7:0] groups_used = 0;
          for (int i = 0; i < 4; i++) begin
            banks[i] = {i[1:0], group};
          end
          groups_used[group] = 1;
          for (int i = 4; i < 8; i++) begin
            bit [2:0] other;
            do begin
              other = 3'($urandom);
            end while (groups_used[other]);
            groups_used[other] = 1;
            banks[i] = {2'($urandom), other};
          end
          banks.shuffle();
          spread_banks(banks, values);
        end
        2: begin
          bit [31:0] banks_used = 0;
          for (int i = 0; i < 8; i++) begin
            bit [4:0] bank;
            do begin
              bank = 5'($urandom);
            end while (banks_used[bank]);
            banks_used[bank] = 1;
            banks[i] = bank;
          end
          spread_banks(banks, values);
        end
        default: begin
          // Four in one group, behind duplicates and idle lanes
          bit [31:0] id [8];
          bit [7:0] valid = 8'hFF;
          bit [2:0] group = 3'($urandom);
          for (int i = 0; i < 4; i++) begin
            id[2 * i] = vertex(fresh_local_in_bank({i[1:0], group}));
            id[2 * i + 1] = id[2 * i];
          end
          valid[3] = 0;
          offer(tile, valid, id);
          cycles(26);
          continue;
        end
      endcase
      offer_locals(tile, values);
      cycles(26);
    end

    // Four tiles together, each on one bank of every group
    for (int n = 0; n < 8; n++) begin
      for (int set = 0; set < 4; set++) begin
        local_t values [$];
        bit [4:0] banks [8];
        for (int group = 0; group < 8; group++) begin
          banks[group] = {set[1:0], group[2:0]};
        end
        banks.shuffle();
        spread_banks(banks, values);
        offer_locals((n + 2 * set) % 8, values);
      end
      cycles(26);
    end
    drain("latency");
    end_latency("latency");
    check_counters("latency");
  endtask

  // Same vertex on several tiles at one edge
  task automatic same_vertex_on_tiles(input int count);
    local_t shared_value = fresh_local();
    bit [7:0] tiles_used = random_lanes(count);
    longint edge_seen = -1;
    wait_queues_empty();
    cycles(4);
    for (int t = 0; t < TILES; t++) begin
      if (tiles_used[t]) begin
        local_t values [$];
        int lane = $urandom_range(7);
        for (int i = 0; i < 8; i++) begin
          values.push_back(i == lane ? shared_value : fresh_local());
        end
        offer_locals(t, values);
      end
    end
    wait_queues_empty();
    for (int t = 0; t < TILES; t++) begin
      if (tiles_used[t]) begin
        if (edge_seen >= 0 && last_accept_edge[t] != edge_seen) begin
          $display("[%0t] note: tiles took the shared vertex at different edges", $realtime);
          return;
        end
        edge_seen = last_accept_edge[t];
      end
    end
    same_edge_collisions++;
  endtask

  // One vertex sent by two tiles in different cycles, without bank contention
  // Each batch holds the shared vertex and up to three fresh ones, all in distinct banks, so its own
  // requests never meet. The second tile takes its batch one to six cycles after the first, so no two
  // requests for one bank can be granted in the same cycle, and the first tile must win the vertex.
  task automatic raced_in_different_cycles(input int rounds);
    int delays [5] = '{1, 2, 3, 4, 6};
    int wins = 0;
    set_blind(0);
    set_ready(100);
    for (int n = 0; n < rounds; n++) begin
      local_t shared_value = fresh_local();
      int first = $urandom_range(7);
      int second = (first + 1 + $urandom_range(6)) % 8;
      int delay = delays[n % 5];
      longint first_edge;
      longint second_edge;
      wait_queues_empty();
      wait_tile_settled(first, 400);
      wait_tile_settled(second, 400);
      cycles(4);
      for (int side = 0; side < 2; side++) begin
        local_t values [$];
        bit [31:0] banks_used = 0;
        int extra = $urandom_range(3);
        banks_used[bank_of(shared_value, model.seed)] = 1;
        for (int i = 0; i < extra; i++) begin
          bit [4:0] bank;
          do begin
            bank = 5'($urandom);
          end while (banks_used[bank]);
          banks_used[bank] = 1;
          values.push_back(fresh_local_in_bank(bank));
        end
        values.insert($urandom_range(values.size()), shared_value);
        offer_locals(side == 0 ? first : second, values, side == 0 ? 0 : delay);
      end
      wait_queues_empty();
      first_edge = last_accept_edge[first];
      second_edge = last_accept_edge[second];
      wait_tile_settled(first, 400);
      wait_tile_settled(second, 400);
      if (second_edge - first_edge != delay) begin
        fail($sformatf("race in different cycles: tiles %0d and %0d took their batches at edges %0d and %0d, not %0d apart",
                       first, second, first_edge, second_edge, delay));
      end else if (model.emitter[shared_value] != first + 1) begin
        fail($sformatf("race in different cycles: local 0x%05h accepted by tile %0d at edge %0d and by tile %0d at edge %0d was emitted by %s",
                       shared_value, first, first_edge, second, second_edge,
                       model.emitter[shared_value] == 0 ? "no tile" : $sformatf("tile %0d", model.emitter[shared_value] - 1)));
      end else begin
        wins++;
      end
    end
    $display("[%0t] race in different cycles: the earlier tile won %0d of %0d vertices", $realtime, wins, rounds);
  endtask

  // Two local indices in one row of one bank
  function automatic void same_row_pair(output local_t first, output local_t second, input bit same_bit);
    bit [4:0] bank;
    first = fresh_local();
    bank = bank_of(first, model.seed);
    if (same_bit) begin
      second = first;
      return;
    end
    do begin
      bit [5:0] other_bit = 6'($urandom);
      second = local_in_bank({first[17:11], other_bit}, bank, model.seed);
    end while (second[10:5] == first[10:5] || used_local[second]);
    used_local[second] = 1;
  endfunction

  task automatic row_sequences(input bit window_enable);
    for (int n = 0; n < 24; n++) begin
      local_t first;
      local_t second;
      local_t values [$];
      int tile_a = $urandom_range(7);
      int tile_b = (n % 3 == 0) ? tile_a : $urandom_range(7);
      bit same_bit = (n % 2 == 1);
      same_row_pair(first, second, same_bit);
      wait_queues_empty();
      values = '{first};
      offer_locals(tile_a, values);
      values = '{second};
      if (tile_b == tile_a) begin
        offer_locals(tile_b, values);
      end else begin
        lane_batch batch = new();
        batch.valid = 8'h01;
        batch.id[0] = vertex(second);
        batch.gap = 1;
        lane_queue[tile_b].push_back(batch);
      end
      // Third and fourth requests to the same row
      if (n % 4 == 0) begin
        local_t third;
        local_t fourth;
        same_row_pair(third, fourth, 0);
        third = local_in_bank({first[17:11], third[10:5]}, bank_of(first, model.seed), model.seed);
        values = '{third, first};
        offer_locals(tile_a, values);
        values = '{second};
        offer_locals(tile_a, values);
      end
      cycles(3);
    end
  endtask

  // One tile sends a vertex again after the window has lost it
  task automatic repeat_after_eviction();
    local_t first_batch [$];
    for (int i = 0; i < 8; i++) begin
      first_batch.push_back(fresh_local());
    end
    offer_locals(3, first_batch);
    for (int filled = 0; filled < window_depth; filled += 8) begin
      local_t values [$];
      for (int i = 0; i < 8; i++) begin
        values.push_back(fresh_local());
      end
      offer_locals(3, values);
    end
    offer_locals(3, first_batch);
    wait_queues_empty();
  endtask

  // Many tiles drawing from a small pool
  task automatic pool_stress(input int length, input int pool_size);
    local_t pool [$];
    for (int i = 0; i < pool_size; i++) begin
      pool.push_back(fresh_local());
    end
    set_ready(85);
    set_blind(1);
    for (int n = 0; n < length; n++) begin
      for (int t = 0; t < TILES; t++) begin
        if (lane_queue[t].size() < 2 && $urandom_range(3) != 0) begin
          bit [31:0] id [8];
          for (int lane = 0; lane < 8; lane++) begin
            id[lane] = vertex(pool[$urandom_range(pool_size - 1)]);
          end
          offer(t, 8'($urandom) | 8'h01, id);
        end
      end
      cycles(1);
    end
    set_ready(100);
  endtask

  task automatic test_collisions();
    set_blind(0);
    set_ready(100);
    for (int count = 2; count <= 8; count++) begin
      repeat (3) same_vertex_on_tiles(count);
    end
    if (same_edge_collisions < 15) begin
      fail($sformatf("only %0d of 21 shared vertices reached their tiles at one edge", same_edge_collisions));
    end
    raced_in_different_cycles(20);
    row_sequences(1);
    repeat_after_eviction();
    pool_stress(300, 48);
    drain("collisions, window enabled");
    check_counters("collisions, window enabled");

    collision_cases();
    for (int count = 2; count <= 8; count += 3) begin
      same_vertex_on_tiles(count);
    end
    raced_in_different_cycles(10);
    row_sequences(0);
    for (int n = 0; n < 8; n++) begin
      local_t shared_value = fresh_local();
      local_t values [$];
      values = '{shared_value, fresh_local()};
      offer_locals(5, values);
      values = '{fresh_local(), shared_value};
      offer_locals(5, values, n % 3);
      values = '{shared_value};
      offer_locals(5, values, n);
    end
    pool_stress(300, 40);
    drain("collisions, window disabled");
    check_counters("collisions, window disabled");
    set_config(1, reg_partition, reg_seed);
  endtask

  task automatic test_clear();
    local_t previous [$];
    bit [31:0] status;

    // Clear commands at every cycle offset against a stream of accepts
    for (int n = 0; n < 8; n++) begin
      set_blind(1);
      set_ready(n % 2 == 0 ? 100 : 70);
      foreach (stream_kind[t]) begin
        stream_kind[t] = (t % 3 == n % 3) ? STREAM_NONE : STREAM_RANDOM;
      end
      cycles(30 + n);
      #(clk_period * n / 8.0);
      emitted_list(previous, 64);
      next_partition = reg_partition;
      next_seed = reg_seed;
      next_window_enable = reg_window_enable;
      fork
        begin
          reg_write(ADDR_CONTROL, {30'd0, 1'b1, reg_window_enable});
          clear_request_edge = edge_count + 1;
          clear_expected = 1;
        end
      join
      reg_read(ADDR_STATUS, status);
      if (clear_expected && (status & (STATUS_CLEARING | STATUS_LANES_OPEN)) != STATUS_CLEARING) begin
        fail($sformatf("STATUS 0x%08h during a clear, expected CLEARING 1 and LANES_OPEN 0", status));
      end
      wait_lanes_open("clear in traffic");
      stop_streams();
      resend(previous);
      cycles(20);
    end
    drain("clear in traffic");
    check_counters("clear in traffic");

    // Clear while out_ready is held low
    set_blind(1);
    set_ready(0);
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_RANDOM;
    end
    cycles(150);
    next_partition = reg_partition;
    next_seed = reg_seed;
    next_window_enable = reg_window_enable;
    reg_write(ADDR_CONTROL, {30'd0, 1'b1, reg_window_enable});
    clear_request_edge = edge_count + 1;
    clear_expected = 1;
    stop_streams();
    reg_read(ADDR_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_CLEARING | STATUS_LANES_OPEN)) != (STATUS_BUSY | STATUS_CLEARING)) begin
      fail($sformatf("STATUS 0x%08h during a clear held by out_ready, expected BUSY and CLEARING", status));
    end

    // Merge a second clear command into the running clear
    reg_write(ADDR_CONTROL, {30'd0, 1'b1, reg_window_enable});
    reg_read(ADDR_STATUS, status);
    if ((status & (STATUS_CLEARING | STATUS_LANES_OPEN)) != STATUS_CLEARING) begin
      fail($sformatf("STATUS 0x%08h after a second clear command, expected CLEARING", status));
    end
    for (int n = 0; n < 300; n++) begin
      @(negedge clk);
      if (lane_ready !== '0) begin
        fail($sformatf("lane_ready 0x%02h while a clear waits for out_ready", lane_ready));
        break;
      end
    end
    emitted_list(previous, 64);
    set_ready(100);
    wait_lanes_open("clear held by out_ready");

    // Check that the merged command started no second clear
    for (int n = 0; n < 300; n++) begin
      @(negedge clk);
      if (lane_ready !== 8'hFF) begin
        fail($sformatf("lane_ready 0x%02h after a merged clear, as if a second clear ran", lane_ready));
        break;
      end
    end
    resend(previous);
    drain("clear held by out_ready");

    // Configuration written during traffic takes effect at the clear
    set_blind(1);
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_RANDOM;
    end
    reg_write(ADDR_PARTITION, 32'h0000_2A5C);
    reg_write(ADDR_HASH_SEED, 32'h0001_5A3C);
    reg_write(ADDR_CONTROL, 32'h0);
    cycles(200);
    stop_streams();
    emitted_list(previous, 64);
    clear_traversal("new configuration");
    if (model.partition != 14'h2A5C || model.window_enable != 0) begin
      fail("model did not take the new configuration");
    end
    begin
      bit [31:0] id [8];
      foreach (previous[i]) begin
        id[i % 8] = {14'd0, previous[i]};
        if (i % 8 == 7) begin
          offer(i / 8 % 8, 8'hFF, id);
        end
      end
    end
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_RANDOM;
    end
    cycles(300);
    drain("new configuration");
    check_counters("new configuration");
    set_config(1, 0, 0);
  endtask

  // Register access with a reset at a given delay after reg_req
  task automatic access_with_reset(input int kind, input realtime delay, input bit write);
    bit [31:0] read_data;
    bit done = 0;
    bit [17:0] old_seed = reg_seed;
    bit [17:0] new_seed = 18'($urandom);
    realtime start_time;
    realtime ack_time = -1;
    realtime reset_time = -1;
    int state_at_start;
    @(negedge reg_clk);
    start_time = $realtime;
    state_at_start = core_state;
    fork
      begin
        reg_access(write, write ? ADDR_HASH_SEED : ADDR_ID, {14'd0, new_seed}, read_data, done);
        if (done) begin
          ack_time = $realtime;
        end
      end
      begin
        #(delay);
        reset_time = $realtime;
        if (kind == 0) begin
          core_reset(CORE_RESET_CYCLES);
        end else if (kind == 1) begin
          register_reset(REG_RESET_CYCLES);
        end else begin
          fork
            core_reset(CORE_RESET_CYCLES);
            register_reset(REG_RESET_CYCLES);
          join
        end
      end
    join
    if (done && !write && read_data !== UNIT_ID) begin
      fail($sformatf("ID read 0x%08h across a reset", read_data));
    end

    // Start the next access in the first reg_clk cycle after the reset ends
    if (write) begin
      seed_unknown = 1;
      seed_choices[0] = (kind == 1) ? old_seed : 18'd0;
      seed_choices[1] = new_seed;
      if (kind == 1 && done) begin
        seed_unknown = 0;
        reg_seed = new_seed;
      end else if (kind == 0 && done && reg_ack === 1'b0 && state_at_start == 2) begin
        seed_unknown = 0;
        reg_seed = new_seed;
      end
      check_register(ADDR_HASH_SEED, "HASH_SEED after a reset in an access");
    end else begin
      check_register(ADDR_ID, "ID after a reset in an access");
    end
  endtask

  // Register-port reset with reg_req held at its release
  // A request that is 1 when reg_rst_n rises, and is held until reg_ack, is a new access with the command
  // as it stands then, acknowledged within 12 reg_clk cycles of the first edge with reg_rst_n high. A
  // write that was performed before the reset is performed a second time.
  // Kinds: 0 HASH_SEED write, 1 ID read, 2 HASH_SEED write raised in the reset, 3 FOREIGN_SEEN cleared
  // again, 4 COUNTER_RESET again, 5 CLEAR again.
  task automatic wait_held_ack(input string what, output bit seen);
    int edge_index = 0;
    seen = 0;
    @(posedge reg_clk);
    while (edge_index <= ACCESS_LIMIT) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        seen = 1;
        break;
      end
      edge_index++;
    end
    if (!seen) begin
      fail($sformatf("%s: no reg_ack within %0d reg_clk cycles of the release of reg_rst_n", what, ACCESS_LIMIT));
    end
  endtask

  task automatic end_held_access(input string what);
    int waited = 0;
    reg_req = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 40);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s: reg_ack stuck at 1", what));
    end
    @(negedge reg_clk);
  endtask

  task automatic wait_first_ack(input string what);
    int waited = 0;
    while (reg_ack !== 1'b1 && waited < 3 * ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s: first access never acknowledged", what));
    end
  endtask

  task automatic pulse_register_reset(input bit raise_write, input bit [31:0] data_in_reset);
    step_off_edges();
    reg_rst_n = 0;
    #(reg_period * 1.5);
    if (raise_write) begin
      reg_we = 1;
      reg_addr = ADDR_HASH_SEED;
      reg_req = 1;
    end
    reg_wdata = data_in_reset;
    #(reg_period * (REG_RESET_CYCLES - 1.5));
    step_off_edges();
    reg_rst_n = 1;
    ack_must_be_low = 0;
  endtask

  task automatic request_through_register_reset(input int kind, input realtime delay);
    bit [17:0] first_seed = 18'($urandom);
    bit [17:0] final_seed = (kind == 0 && delay > reg_period) ? 18'($urandom) : first_seed;
    string what = $sformatf("reg_req held through a register-port reset, kind %0d, %0.1f ns", kind, delay);
    bit seen;
    wait_lanes_open(what);
    @(negedge reg_clk);
    access_count++;
    ack_must_be_low = 0;
    clear_in_flight = (kind == 5);
    reg_req = 0;
    case (kind)
      0, 2: begin
        reg_we = 1;
        reg_addr = ADDR_HASH_SEED;
        reg_wdata = {14'd0, first_seed};
      end
      1: begin
        reg_we = 0;
        reg_addr = ADDR_ID;
        reg_wdata = $urandom;
      end
      3: begin
        reg_we = 1;
        reg_addr = ADDR_STATUS;
        reg_wdata = STATUS_FOREIGN_SEEN;
      end
      4: begin
        reg_we = 1;
        reg_addr = ADDR_CONTROL;
        reg_wdata = {29'd0, 1'b1, 1'b0, reg_window_enable};
      end
      default: begin
        reg_we = 1;
        reg_addr = ADDR_CONTROL;
        reg_wdata = {30'd0, 1'b1, reg_window_enable};
      end
    endcase

    // Reset during or after the first access, with the request kept up
    if (kind <= 2) begin
      reg_req = (kind != 2);
      #(delay);
      pulse_register_reset(kind == 2, {14'd0, final_seed});
    end else begin
      reg_req = 1;
      wait_first_ack(what);
      case (kind)
        3: begin
          bit [31:0] id [8];
          local_t value = fresh_local();
          model.foreign_seen = 0;
          foreach (id[lane]) begin
            id[lane] = vertex(value);
          end
          id[3] = {model.partition ^ 14'h0421, fresh_local()};
          offer(4, 8'hFF, id);
          drain(what);
          if (!model.foreign_seen) begin
            fail($sformatf("%s: the foreign ID was not taken", what));
          end
        end
        4: begin
          local_t values [$];
          model.clear_counts();
          stall_exact = 1;
          counters_exact = 1;
          for (int i = 0; i < 8; i++) begin
            values.push_back(fresh_local());
          end
          offer_locals(6, values);
          drain(what);
        end
        default: begin
          next_partition = reg_partition;
          next_seed = reg_seed;
          next_window_enable = reg_window_enable;
          clear_request_edge = edge_count + 1;
          clear_expected = 1;
          wait_lanes_open(what);
        end
      endcase
      #(reg_period * 0.3);
      pulse_register_reset(0, reg_wdata);
    end

    // The request counts as a new access from the release
    if (kind == 5) begin
      next_partition = reg_partition;
      next_seed = reg_seed;
      next_window_enable = reg_window_enable;
    end
    wait_held_ack(what, seen);
    if (seen) begin
      case (kind)
        0, 2: reg_seed = final_seed;
        1: begin
          if (reg_rdata !== UNIT_ID) begin
            fail($sformatf("%s: ID read 0x%08h", what, reg_rdata));
          end
        end
        3: model.foreign_seen = 0;
        4: model.clear_counts();
        5: begin
          clear_request_edge = edge_count + 1;
          clear_expected = 1;
        end
        default: begin
        end
      endcase
    end
    end_held_access(what);
    if (kind == 0 || kind == 2) begin
      check_register(ADDR_HASH_SEED, what);
    end else if (kind == 3) begin
      check_register(ADDR_STATUS, what);
    end else if (kind == 4) begin
      check_counters(what);
    end else if (kind == 5) begin
      wait_lanes_open(what);
    end
  endtask

  task automatic held_through_register_resets();
    stop_streams();
    drain("before held requests");
    for (int step = 0; step < 5; step++) begin
      request_through_register_reset(0, reg_period * (0.3 + 3.1 * step));
    end
    request_through_register_reset(1, reg_period * 0.3);
    request_through_register_reset(1, reg_period * 6.3);
    request_through_register_reset(2, 0);
    request_through_register_reset(3, 0);
    request_through_register_reset(4, 0);
    request_through_register_reset(5, 0);
    $display("[%0t] requests held through register-port resets checked", $realtime);
  endtask

  // Read acknowledged at the first reg_clk edge of a register-port reset
  // A dry read finds the edge, R + latency, at which reg_ack rises for a read raised before edge R. The same
  // read is then raised at the same clk phase, and reg_rst_n falls in the reg_clk cycle before that edge, at
  // least three clk cycles ahead of it, so the core side of the handshake is already in reset when reg_ack rises.
  function automatic realtime clk_phase();
    return $realtime - last_clk_rise;
  endfunction

  task automatic wait_clk_phase(input realtime phase, input string what);
    realtime distance;
    int waited = 0;

    // Wait for a reg_clk falling edge at that phase
    // Within 5 ps the request and the acknowledge meet the same clk edges as in the dry read. At the stated
    // clocks such an edge comes every few tens of reg_clk cycles.
    do begin
      @(negedge reg_clk);
      waited++;
      distance = clk_phase() - phase;
      if (distance < 0) begin
        distance = -distance;
      end
      if (distance > clk_rise_period / 2) begin
        distance = clk_rise_period - distance;
      end
    end while (distance > 0.005 && waited < 100);
    if (distance > 0.005) begin
      fail($sformatf("%s: no reg_clk falling edge within 5 ps of clk phase %0.3f ns", what, phase));
    end
  endtask

  task automatic dry_read(input bit [7:0] address, input string name, output realtime phase, output int latency);
    // Raise the read before edge R
    @(negedge reg_clk);
    phase = clk_phase();
    access_count++;
    ack_must_be_low = 0;
    clear_in_flight = 0;
    reg_we = 0;
    reg_addr = address;
    reg_req = 1;

    // Count reg_clk edges from R until reg_ack is seen
    latency = -1;
    do begin
      @(posedge reg_clk);
      latency++;
      @(negedge reg_clk);
    end while (reg_ack !== 1'b1 && latency < 3 * ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("dry read of %s: no reg_ack", name));
    end
    $display("[%0t] dry read of %s at clk phase %0.3f ns: reg_ack rose at edge R+%0d, reg_rdata 0x%08h", $realtime,
             name, phase, latency, reg_rdata);
    end_held_access($sformatf("dry read of %s", name));
  endtask

  task automatic read_into_register_reset(input bit [7:0] address, input string name, input realtime phase,
                                          input int latency, input realtime offset);
    string what = $sformatf("read of %s with reg_rst_n %0.2f ns after edge R+%0d", name, offset, latency - 1);
    bit [31:0] expected;
    int rises_before;
    int checked_before;
    int reset_rises;
    bit [31:0] reset_data;
    bit seen;

    // Hold the register still and name it to the monitor
    if (!expected_value(address, expected)) begin
      fail($sformatf("%s: no expected value", what));
    end
    watched_address = address;
    watched_value = expected;
    watch_on = 1;

    // Raise the read at the phase of the dry read
    wait_clk_phase(phase, what);
    access_count++;
    ack_must_be_low = 0;
    clear_in_flight = 0;
    rises_before = ack_rises;
    checked_before = read_rises_checked;
    reg_we = 0;
    reg_addr = address;
    reg_wdata = $urandom;
    reg_req = 1;

    // Drop reg_rst_n in the cycle before the acknowledge edge
    repeat (latency) @(posedge reg_clk);
    #(offset);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s: reg_ack rose before reg_rst_n fell", what));
    end
    pulse_register_reset(0, reg_wdata);
    reset_rises = ack_rises - rises_before;
    reset_data = read_rise_data;

    // Take the held request as a new access after the release
    wait_held_ack(what, seen);
    $display("[%0t] %s: %s, then reg_rdata 0x%08h after the release", $realtime, what,
             reset_rises > 0 ? $sformatf("reg_ack rose in the reset with reg_rdata 0x%08h", reset_data) :
                               "no reg_ack in the reset", reg_rdata);
    end_held_access(what);
    watch_on = 0;

    // Check that the monitor saw every rise
    if (read_rises_checked - checked_before != ack_rises - rises_before) begin
      fail($sformatf("%s: %0d rises of reg_ack, %0d of them checked", what, ack_rises - rises_before,
                     read_rises_checked - checked_before));
    end
  endtask

  task automatic reads_into_register_resets();
    bit [7:0] addresses [3] = '{ADDR_WINDOW_DEPTH, ADDR_ID, ADDR_CONTROL};
    string names [3] = '{"WINDOW_DEPTH", "ID", "CONTROL"};
    realtime window = reg_period - 3 * clk_period;

    // Measure each read once, then meet it with three reset offsets
    for (int r = 0; r < 3; r++) begin
      realtime phase;
      int latency;
      dry_read(addresses[r], names[r], phase, latency);
      for (int step = 0; step < 3; step++) begin
        read_into_register_reset(addresses[r], names[r], phase, latency, window * (0.1 + 0.4 * step));
      end
    end
    $display("[%0t] reads acknowledged at the first edge of a register-port reset checked", $realtime);
  endtask

  // Resets with test_mode at 1, which takes them past the synchronizers
  task automatic resets_in_test_mode();
    local_t values [$];
    drain("before test_mode");
    step_off_edges();
    $display("[%0t] test_mode 1", $realtime);
    test_mode = 1;
    core_reset(CORE_RESET_CYCLES);
    wait_lanes_open("core reset in test_mode");
    check_register(ADDR_ID, "ID after a core reset in test_mode");
    reg_write(ADDR_HASH_SEED, 32'h0001_6B2D);
    check_register(ADDR_HASH_SEED, "HASH_SEED in test_mode");
    register_reset(REG_RESET_CYCLES);
    check_register(ADDR_HASH_SEED, "HASH_SEED after a register-port reset in test_mode");
    for (int t = 0; t < TILES; t++) begin
      values.delete();
      for (int i = 0; i < 8; i++) begin
        values.push_back(fresh_local());
      end
      offer_locals(t, values);
    end
    drain("traffic in test_mode");

    // Back to functional mode through a reset of both domains
    step_off_edges();
    test_mode = 0;
    fork
      core_reset(CORE_RESET_CYCLES);
      register_reset(REG_RESET_CYCLES);
    join
    wait_lanes_open("after test_mode");
    check_register(ADDR_HASH_SEED, "HASH_SEED after leaving test_mode");
  endtask

  task automatic test_resets();
    set_blind(1);
    set_ready(80);
    foreach (stream_kind[t]) begin
      stream_kind[t] = (t < 4) ? STREAM_RANDOM : STREAM_NONE;
    end

    // Each reset alone and both together, mid-traffic, at the minimum length
    for (int n = 0; n < 6; n++) begin
      bit [31:0] value;
      cycles(40 + $urandom_range(40));
      #(clk_period * $urandom_range(99) / 100.0);
      case (n % 3)
        0: core_reset(CORE_RESET_CYCLES);
        1: register_reset(REG_RESET_CYCLES);
        default: begin
          fork
            core_reset(CORE_RESET_CYCLES);
            register_reset(REG_RESET_CYCLES);
          join
        end
      endcase
      check_register(ADDR_ID, "ID in the first access after a reset");
      check_register(ADDR_CONTROL, "CONTROL after a reset");
      wait_lanes_open("reset mid-traffic");
    end

    // Register-port reset with a write left on the idle bus
    // No access is in flight, so the write must not be performed and reg_ack must stay low after the release.
    reg_write(ADDR_HASH_SEED, 32'h0001_2C5A);
    @(negedge reg_clk);
    reg_we = 1;
    reg_addr = ADDR_HASH_SEED;
    reg_wdata = 32'h0002_D3A5;
    register_reset(REG_RESET_CYCLES);
    repeat (24) @(negedge reg_clk);
    check_register(ADDR_HASH_SEED, "HASH_SEED after a register-port reset with an idle bus");
    held_through_register_resets();
    reads_into_register_resets();
    set_blind(1);
    set_ready(80);

    // Core reset while outputs wait on out_ready, on every tile and then on every other tile
    for (int n = 0; n < 2; n++) begin
      foreach (ready_percent[t]) begin
        ready_percent[t] = (n == 1 && t % 2 == 1) ? 100 : 0;
      end
      foreach (stream_kind[t]) begin
        stream_kind[t] = STREAM_RANDOM;
      end
      cycles(80);
      begin
        bit waiting = 0;
        for (int t = 0; t < TILES; t++) begin
          if (out_valid[8*t+:8] != 0 && out_ready[t] === 1'b0) begin
            waiting = 1;
          end
        end
        if (!waiting) begin
          fail("no output waiting on out_ready before the reset");
        end
      end
      #(clk_period * 0.37);
      core_reset(CORE_RESET_CYCLES);
      stop_streams();
      wait_lanes_open("reset with outputs waiting");
      set_ready(100);
      foreach (stream_kind[t]) begin
        stream_kind[t] = STREAM_RANDOM;
      end
      cycles(100);
      drain("reset with outputs waiting");
    end
    set_ready(80);
    foreach (stream_kind[t]) begin
      stream_kind[t] = (t < 4) ? STREAM_RANDOM : STREAM_NONE;
    end

    // Reset in each phase of a register access
    for (int kind = 0; kind < 3; kind++) begin
      int steps = (kind == 1) ? 14 : (kind == 0) ? 10 : 6;
      for (int step = 0; step < steps; step++) begin
        realtime delay = (kind == 1) ? reg_period * step * 0.75 : reg_period * step * 12.0 / steps;
        access_with_reset(kind, delay + 0.13, step % 4 != 3);
        wait_lanes_open("reset in an access");
      end
    end

    // A request made while the core is in reset waits for it
    begin
      bit [31:0] value;
      fork
        core_reset(CORE_RESET_CYCLES * 3);
        begin
          #(clk_period * (RESET_REACH + 3));
          @(negedge reg_clk);
          reg_write(ADDR_HASH_SEED, 32'h0000_1234);
        end
      join
      check_register(ADDR_HASH_SEED, "HASH_SEED written during a core reset");
      wait_lanes_open("write during a core reset");
    end

    // Core reset in each phase of the clk cycle, with a batch at every stage of its trip
    set_ready(100);
    for (int step = 0; step < 8; step++) begin
      local_t previous [$];
      set_blind(step % 2);
      foreach (stream_kind[t]) begin
        stream_kind[t] = STREAM_RANDOM;
      end
      cycles(24);
      emitted_list(previous, 24);
      #(clk_period * step / 8.0 + 0.01);
      core_reset(CORE_RESET_CYCLES);
      stop_streams();
      wait_lanes_open("reset in a lane transfer");
      resend(previous);
      cycles(10);
    end
    stop_streams();
    drain("resets");
    reset_counters();
    set_blind(0);
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_RANDOM;
    end
    cycles(300);
    drain("after resets");
    check_counters("after resets");
    resets_in_test_mode();
  endtask

  // COUNTER_RESET written during traffic
  // The core performs the write in some cycle W between the rise of reg_req and that of reg_ack, and
  // keeps exactly the counts that the tiles present from W + 2 on. An ID accepted after reg_ack rose is
  // presented after that. A tile classifies and retires its batches in order, so every count of a batch
  // accepted no later than one whose output was offered before reg_req rose was presented before W.
  // A batch between the two may be counted in part. These bound each counter from both sides. A stall
  // cycle is presented by the tile a few cycles after it happens, which the bounds allow for.
  task automatic counter_reset_in_traffic();
    longint request_edge;
    longint ack_edge;
    bit [31:0] low [7] = '{default: 0};
    bit [31:0] high [7] = '{default: 0};
    longint decided [TILES] = '{default: 0};
    bit [7:0] addresses [7] = '{ADDR_ACCEPTED_IDS, ADDR_FOREIGN_IDS, ADDR_BATCH_DUPLICATES,
                                ADDR_WINDOW_DUPLICATES, ADDR_BITMAP_HITS, ADDR_NEW_VERTICES, ADDR_STALL_CYCLES};
    set_blind(1);
    foreach (ready_percent[t]) begin
      ready_percent[t] = (t % 2 == 0) ? 100 : 40;
    end
    batch_log.delete();
    stall_log.delete();
    log_batches = 1;
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_RANDOM;
    end
    cycles(60);
    @(negedge reg_clk);
    request_edge = edge_count + 1;
    reg_write(ADDR_CONTROL, {29'd0, 1'b1, 1'b0, reg_window_enable});
    ack_edge = ack_rise_edge;
    cycles(80);
    drain("counter reset in traffic");
    log_batches = 0;

    // Bound each counter by the batches that must and that may count
    foreach (batch_log[i]) begin
      if (batch_log[i].has_output && batch_log[i].output_edge < request_edge &&
          batch_log[i].accept_edge > decided[batch_log[i].tile]) begin
        decided[batch_log[i].tile] = batch_log[i].accept_edge;
      end
    end
    foreach (batch_log[i]) begin
      fcu_batch batch = batch_log[i];
      bit must = batch.accept_edge > ack_edge + 1;
      bit may = batch.accept_edge > decided[batch.tile];
      for (int lane = 0; lane < 8; lane++) begin
        int index;
        case (batch.lane_class[lane])
          LANE_FOREIGN: index = 1;
          LANE_BATCH_DUPLICATE: index = 2;
          LANE_WINDOW_DUPLICATE: index = 3;
          LANE_SURVIVOR: begin
            fcu_claim claim = model.claim_of(batch, batch.id[lane][17:0]);
            index = (claim != null && claim.emitted) ? 5 : 4;
          end
          default: index = -1;
        endcase
        if (index < 0) begin
          continue;
        end
        low[0] += must;
        high[0] += may;
        low[index] += must;
        high[index] += may;
      end
    end
    foreach (stall_log[i]) begin
      low[6] += (stall_log[i] > ack_edge + 1);
      high[6] += (stall_log[i] > request_edge - 6);
    end
    if (stall_log.size() == 0) begin
      fail("counter reset in traffic: no lane stalled, so STALL_CYCLES was not tested");
    end
    foreach (addresses[i]) begin
      bit [31:0] seen;
      reg_read(addresses[i], seen);
      $display("[%0t] counter 0x%02h after COUNTER_RESET in traffic: %0d, bounds %0d to %0d", $realtime,
               addresses[i], seen, low[i], high[i]);
      if (seen < low[i] || seen > high[i]) begin
        fail($sformatf("counter 0x%02h reads %0d after COUNTER_RESET in traffic, outside %0d to %0d",
                       addresses[i], seen, low[i], high[i]));
      end
    end

    // Start the expected counters afresh
    reset_counters();
    check_counters("after COUNTER_RESET in traffic");
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [7:0] unlisted [] = '{8'h06, 8'h07, 8'h0F, 8'h10, 8'h47, 8'hFF};
    bit [7:0] listed [] = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_HASH_SEED, ADDR_PARTITION,
                            ADDR_WINDOW_DEPTH, ADDR_ACCEPTED_IDS, ADDR_FOREIGN_IDS, ADDR_BATCH_DUPLICATES,
                            ADDR_WINDOW_DUPLICATES, ADDR_BITMAP_HITS, ADDR_NEW_VERTICES, ADDR_STALL_CYCLES};

    // Reset values
    foreach (listed[i]) begin
      check_register(listed[i], "reset value");
    end

    // Unlisted addresses read 0 and ignore writes
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_read(unlisted[i], value);
      if (value !== 0) begin
        fail($sformatf("unlisted address 0x%02h reads 0x%08h", unlisted[i], value));
      end
    end
    // Field widths and read-only registers
    reg_write(ADDR_HASH_SEED, 32'hFFFF_FFFF);
    reg_write(ADDR_PARTITION, 32'hFFFF_FFFF);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFF8);
    check_register(ADDR_HASH_SEED, "HASH_SEED all ones");
    check_register(ADDR_PARTITION, "PARTITION all ones");
    check_register(ADDR_CONTROL, "CONTROL upper bits");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFF9);
    check_register(ADDR_CONTROL, "CONTROL window enable");
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_write(ADDR_WINDOW_DEPTH, 32'h0000_0003);
    for (bit [7:0] address = ADDR_ACCEPTED_IDS; address <= ADDR_STALL_CYCLES; address++) begin
      reg_write(address, 32'h5555_AAAA);
    end
    foreach (listed[i]) begin
      check_register(listed[i], "after writes to unlisted and read-only registers");
    end
    reg_write(ADDR_HASH_SEED, 32'h0002_7E11);
    reg_write(ADDR_PARTITION, 32'h0000_0155);
    check_register(ADDR_HASH_SEED, "HASH_SEED");
    check_register(ADDR_PARTITION, "PARTITION");
    clear_traversal("registers");

    // Traffic with foreign IDs, stalls and hits
    set_blind(1);
    set_ready(60);
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_RANDOM;
    end
    cycles(100);
    reg_read(ADDR_STATUS, value);
    if ((value & STATUS_BUSY) == 0 || (value & STATUS_LANES_OPEN) == 0) begin
      fail($sformatf("STATUS 0x%08h during traffic, expected BUSY and LANES_OPEN", value));
    end
    cycles(300);
    drain("registers traffic");
    check_counters("registers traffic");
    if (!model.foreign_seen) begin
      fail("stimulus sent no foreign ID");
    end

    // FOREIGN_SEEN is write-one-to-clear
    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
    check_register(ADDR_STATUS, "STATUS after writing 0 to FOREIGN_SEEN");
    reg_write(ADDR_STATUS, 32'h0000_0004);
    check_register(ADDR_STATUS, "STATUS after clearing FOREIGN_SEEN");

    // COUNTER_RESET zeroes every counter and reads 0
    reset_counters();
    check_counters("after COUNTER_RESET");
    check_register(ADDR_CONTROL, "CONTROL after COUNTER_RESET");
    counter_reset_in_traffic();

    set_config(1, 0, 0);
  endtask

  // Window eviction around the depth read from WINDOW_DEPTH
  task automatic eviction_case(input int tile, input int fill, input int newest);
    local_t first [$];
    local_t last [$];
    local_t probe [$];
    for (int i = 0; i < 8; i++) begin
      first.push_back(fresh_local());
    end
    offer_locals(tile, first);
    for (int filled = 0; filled < fill; filled += 8) begin
      local_t values [$];
      for (int i = 0; i < 8 && filled + i < fill; i++) begin
        values.push_back(fresh_local());
      end
      offer_locals(tile, values);
    end
    for (int i = 0; i < newest; i++) begin
      last.push_back(fresh_local());
    end
    offer_locals(tile, last);
    probe = '{first[0], first[1], last[0], first[7], first[$urandom_range(7)], last[newest - 1], first[6],
              fresh_local()};
    offer_locals(tile, probe);
  endtask

  task automatic test_filter();
    set_blind(0);
    set_ready(100);

    // Foreign lanes beside local ones with the same index
    set_config(1, 14'h1C03, 18'h0_0A5A);
    for (int n = 0; n < 40; n++) begin
      bit [31:0] id [8];
      bit [7:0] valid = 8'($urandom) | 8'h01;
      local_t shared_value = fresh_local();
      for (int lane = 0; lane < 8; lane++) begin
        case ($urandom_range(4))
          0: id[lane] = {14'($urandom), shared_value};
          1: id[lane] = vertex(shared_value);
          2: id[lane] = {model.partition ^ 14'(1 << $urandom_range(13)), fresh_local()};
          default: id[lane] = vertex(fresh_local());
        endcase
      end
      offer(n % 8, valid, id, $urandom_range(1));
    end
    drain("foreign");
    check_counters("foreign");

    // Eviction at the depth of this build, back to back
    for (int fill = window_depth - 9; fill <= window_depth - 7; fill++) begin
      for (int newest = 1; newest <= 8; newest += 3) begin
        eviction_case((fill + newest) % 8, fill < 0 ? 0 : fill, newest);
      end
    end
    wait_queues_empty();
    drain("eviction");
    check_counters("eviction");

    // Hit the oldest entries back to back on every tile
    set_blind(1);
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_OLD;
    end
    cycles(300);
    drain("oldest entries");
    check_counters("oldest entries");
    set_blind(0);

    // Window disabled: every repeat goes to the bitmap
    set_config(0, 14'h1C03, 18'h0_0A5A);
    set_blind(1);
    for (int fill = window_depth - 9; fill <= window_depth - 7; fill += 2) begin
      eviction_case(2, fill < 0 ? 0 : fill, 4);
    end
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_CULLED;
    end
    cycles(200);
    drain("window disabled");
    check_counters("window disabled");
    set_config(1, 0, 0);
  endtask

  // Outputs held by out_ready in long stretches and in single cycles
  // Every tile keeps batches coming while out_ready stays low for up to 60 cycles, then rises for one
  // cycle at a time or for runs, so outputs wait at every stage and follow each other without a gap.
  task automatic output_hold();
    longint waiting_start = waiting_cycles;
    set_blind(1);
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_RANDOM;
    end
    for (int round = 0; round < 6; round++) begin
      set_ready(0);
      cycles(20 + 8 * round);
      for (int n = 0; n < 24; n++) begin
        foreach (ready_percent[t]) begin
          case (round % 3)
            0: ready_percent[t] = (n % 2 == 0) ? 100 : 0;
            1: ready_percent[t] = ((n + t) % 3 == 0) ? 100 : 0;
            default: ready_percent[t] = (n < 4 + t) ? 100 : 0;
          endcase
        end
        cycles(1);
      end
    end
    set_ready(100);
    stop_streams();
    drain("outputs held by out_ready");
    $display("[%0t] outputs held by out_ready: %0d tile cycles with an output waiting", $realtime,
             waiting_cycles - waiting_start);
    if (waiting_cycles == waiting_start) begin
      fail("no output waited on out_ready, so the hold rule was not tested");
    end
  endtask

  task automatic test_backpressure();
    output_hold();
    foreach (blind[t]) begin
      blind[t] = (t % 2 == 0);
      ready_percent[t] = 10 + 12 * t;
      stream_kind[t] = STREAM_RANDOM;
    end
    cycles(300);

    // Writes during traffic wait for the next clear
    reg_write(ADDR_HASH_SEED, 32'h0003_0F0F);
    reg_write(ADDR_PARTITION, 32'h0000_3FFE);
    cycles(200);
    for (int t = 0; t < TILES; t++) begin
      ready_percent[t] = (t % 3 == 0) ? 0 : 50;
    end
    cycles(200);
    foreach (ready_percent[t]) begin
      ready_percent[t] = $urandom_range(20, 100);
    end
    cycles(200);
    drain("backpressure");
    check_counters("backpressure");
    clear_traversal("backpressure");
    foreach (stream_kind[t]) begin
      stream_kind[t] = STREAM_RANDOM;
      ready_percent[t] = $urandom_range(5, 95);
      blind[t] = $urandom_range(1);
    end
    cycles(600);
    drain("backpressure, second traversal");
    check_counters("backpressure, second traversal");
  endtask

  // Back-to-back batches on tile 0, each with four survivors in the four banks of one group
  function automatic void group_batch(bit [2:0] group, int layout, output bit [7:0] valid,
                                      output bit [31:0] id [8]);
    bit [7:0] lanes;
    int k = 0;
    valid = 0;
    id = '{default: 0};
    lanes = (layout == 0) ? 8'h0F : random_lanes(4);
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        id[lane] = vertex(fresh_local_in_bank({k[1:0], group}));
        valid[lane] = 1;
        k++;
      end else if (layout != 0 && valid != 0 && $urandom_range(1) == 0) begin
        int source;
        do begin
          source = $urandom_range(lane - 1);
        end while (!valid[source] || !lanes[source]);
        id[lane] = id[source];
        valid[lane] = 1;
      end else begin
        id[lane] = {$urandom};
      end
    end
  endfunction

  // Wait until a tile has emitted every batch it took that can still give an output
  task automatic wait_tile_settled(input int tile, input int limit);
    int waited = 0;
    while (model.tile_output_owed(tile) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Log the next batches of one tile until it has taken and emitted them
  task automatic collect_batches(input int tile, input int count, input int limit, input string where);
    int waited = 0;
    while (batch_log.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    log_batches = 0;
    if (batch_log.size() != count) begin
      fail($sformatf("%s: tile %0d took %0d of %0d batches in %0d cycles", where, tile, batch_log.size(), count,
                     waited));
    end
    waited = 0;
    while (model.tiles[tile].pending.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Check that the logged batches were taken at a fixed spacing, each with an output in the bound
  // A batch whose survivors were all hits has no output, and only a stream with hits may hold one.
  function automatic void check_stream(input string where, input int survivors, input int spacing, input bit hits,
                                        inout int worst, inout int over);
    int gaps = 0;
    foreach (batch_log[i]) begin
      fcu_batch batch = batch_log[i];
      int latency = int'(batch.output_edge - batch.accept_edge);
      if (batch.accept_edge != batch_log[0].accept_edge + i * spacing) begin
        gaps++;
        if (gaps == 1) begin
          fail($sformatf("%s: batch %0d of %0d accepted at edge %0d, %0d cycles after the first, expected %0d", where,
                         i + 1, batch_log.size(), batch.accept_edge, batch.accept_edge - batch_log[0].accept_edge,
                         i * spacing));
        end
      end
      if (batch.survivor.size() != survivors || (!batch.has_output && !hits)) begin
        fail($sformatf("%s: batch %0d of %0d has %0d survivors and %s output", where, i + 1, batch_log.size(),
                       batch.survivor.size(), batch.has_output ? "an" : "no"));
        continue;
      end
      if (!batch.has_output) begin
        continue;
      end
      if (latency > worst) begin
        worst = latency;
      end
      if (latency > 18) begin
        over++;
        if (over <= 6) begin
          fail($sformatf("%s: batch %0d of %0d, accepted at edge %0d, offered its output at edge %0d, %0d cycles, limit 18",
                         where, i + 1, batch_log.size(), batch.accept_edge, batch.output_edge, latency));
        end
      end
    end
  endfunction

  task automatic back_to_back(input bit [2:0] group, input int count, input int layout, inout int worst,
                              inout int over);
    wait_queues_empty();
    wait_tile_settled(0, 400);
    cycles(4);
    batch_log.delete();
    log_batches = 1;
    for (int n = 0; n < count; n++) begin
      bit [7:0] valid;
      bit [31:0] id [8];
      group_batch(group, layout, valid, id);
      offer(0, valid, id);
    end
    collect_batches(0, count, 10 * count + 400, "back to back");
    check_stream($sformatf("back to back, group %0d, %0d batches", group, count), 4, 1, 0, worst, over);
  endtask

  task automatic test_back_to_back();
    int counts [4] = '{1, 2, 3, 40};
    int worst [4] = '{default: 0};
    int over = 0;
    set_blind(0);
    set_ready(100);
    start_latency();
    for (int pass = 0; pass < 2; pass++) begin
      for (int group = 0; group < 8; group++) begin
        foreach (counts[i]) begin
          for (int layout = 0; layout < 2; layout++) begin
            back_to_back(3'(group), counts[i], layout, worst[i], over);
          end
        end
        $display("[%0t] back to back in group %0d, seed 0x%05h: worst latency so far %0d, %0d, %0d and %0d cycles for 1, 2, 3 and 40 batches",
                 $realtime, group, model.seed, worst[0], worst[1], worst[2], worst[3]);
      end

      // Repeat with another working seed
      if (pass == 0) begin
        latency_enabled = 0;
        set_config(1, 0, 18'h2_B1C5);
        set_blind(0);
        latency_enabled = 1;
      end
    end
    $display("[%0t] back to back: %0d batches over 18 cycles", $realtime, over);
    $display("FIGURE back_to_back_latency_cycles %0d", phase_latency_max);
    drain("back to back");
    end_latency("back to back");
    check_counters("back to back");
  endtask

  // One survivor a batch from one tile, all in one bank
  // With hits, every other batch repeats a vertex of this stream that has left the window, so the
  // bank's answers alternate between new and hit. gap idle cycles separate the batches.
  task automatic one_bank_stream(input int tile, input bit [4:0] bank, input int count, input int gap,
                                 input bit hits, inout int worst, inout int over);
    local_t history [$];
    int repeats = 0;
    string answers = hits ? "new and hit in turn" : "all new";
    wait_queues_empty();
    wait_tile_settled(tile, 400);
    cycles(4);
    $display("[%0t] one bank: tile %0d sends %0d batches to bank %0d, one every %0d cycles, %s", $realtime, tile,
             count, bank, gap + 1, answers);
    batch_log.delete();
    log_batches = 1;
    for (int n = 0; n < count; n++) begin
      bit [31:0] id [8];
      bit [7:0] valid = 0;
      int lane = $urandom_range(7);
      local_t value;
      bit repeated = 0;

      // Repeat a vertex sent more than a window ago and not since
      if (hits && n % 2 == 1 && n > window_depth + 4 && n < count - 1) begin
        for (int back = window_depth + 1 + $urandom_range(3); back <= n && !repeated; back++) begin
          value = history[n - back];
          repeated = 1;
          for (int recent = n - window_depth; recent < n; recent++) begin
            if (history[recent] == value) begin
              repeated = 0;
            end
          end
        end
      end
      if (!repeated) begin
        value = fresh_local_in_bank(bank);
      end
      repeats += repeated;
      history.push_back(value);
      foreach (id[k]) begin
        id[k] = {$urandom};
      end
      id[lane] = vertex(value);
      valid[lane] = 1;

      // Copy it into higher lanes now and then, as batch duplicates
      if (n % 4 == 3) begin
        for (int copy = lane + 1; copy < 8; copy++) begin
          if ($urandom_range(1) == 0) begin
            id[copy] = id[lane];
            valid[copy] = 1;
          end
        end
      end
      offer(tile, valid, id, gap);
    end
    collect_batches(tile, count, (gap + 10) * count + 400, "one bank");
    check_stream($sformatf("one bank, tile %0d, bank %0d", tile, bank), 1, gap + 1, hits, worst, over);
    if (hits && repeats < (count - window_depth - 7) / 2) begin
      fail($sformatf("one bank: only %0d of %0d batches repeated a vertex", repeats, count));
    end
  endtask

  task automatic test_one_bank();
    int worst = 0;
    int over = 0;
    bit [4:0] bank = 5'($urandom);
    set_blind(0);
    set_ready(100);
    start_latency();
    one_bank_stream(0, bank, 200, 0, 0, worst, over);
    one_bank_stream(5, bank ^ 5'h13, 200, 0, 1, worst, over);

    // Single requests to one bank two to six cycles apart, new and hit in turn
    for (int gap = 1; gap <= 5; gap++) begin
      one_bank_stream(0, bank ^ 5'h0A, 40, gap, 1, worst, over);
    end
    $display("[%0t] one bank: %0d batches over 18 cycles", $realtime, over);
    $display("FIGURE one_bank_latency_cycles %0d", worst);
    drain("one bank");
    end_latency("one bank");
    check_counters("one bank");
  endtask

  // Answer bound of each bank, met by a retire that frees nothing in it
  // Tile 0 sends ten requests to each of four banks (five batches with two survivors in each) and then two
  // batches P and Q with one request to each of them, the eleventh and twelfth, while its first output waits
  // on out_ready. The batch behind that output has its survivor in a fifth bank and retires at the edge at
  // which out_ready rises. The sweep moves that edge over the issue of P, so in one step a retire that frees
  // no place in the four banks meets their eleventh requests. One place is still free in each then, so Q must
  // follow P in the next cycle, and so must its output. The bound is kept for each bank on its own, so the
  // four banks of every group take a turn.
  localparam int ANSWER_RISE_FIRST = 15;
  localparam int ANSWER_RISE_LAST = 17;

  task automatic answer_bound_step(input bit [4:0] banks [4], input bit [4:0] other, input int rise);
    int counts [9] = '{1, 1, 8, 8, 8, 8, 8, 4, 4};
    longint start;
    int spacing;
    string where = $sformatf("answer bound, banks %0d %0d %0d %0d, out_ready rising at cycle %0d", banks[0],
                             banks[1], banks[2], banks[3], rise);
    wait_queues_empty();
    wait_tile_settled(0, 400);
    cycles(4);
    ready_percent[0] = 0;
    batch_log.delete();
    log_batches = 1;
    next_offer_edge(start);
    foreach (counts[n]) begin
      local_t values [$];
      for (int i = 0; i < counts[n]; i++) begin
        values.push_back(fresh_local_in_bank((n < 2) ? other : banks[i % 4]));
      end
      offer_locals(0, values);
    end

    // Raise out_ready for the edge start + rise
    do begin
      @(posedge clk);
      #0.05;
    end while (edge_count < start + rise - 1);
    ready_percent[0] = 100;
    collect_batches(0, 9, 400, where);
    check_taken(where, 0, start, 9);
    foreach (batch_log[i]) begin
      check_batch_emitted(batch_log[i], counts[i], where);
    end
    if (batch_log.size() != 9 || !batch_log[7].has_output || !batch_log[8].has_output) begin
      return;
    end
    spacing = int'(batch_log[8].output_edge - batch_log[7].output_edge);
    $display("[%0t] %s: outputs of P and Q at cycles %0d and %0d", $realtime, where,
             batch_log[7].output_edge - start, batch_log[8].output_edge - start);
    if (spacing != 1) begin
      fail($sformatf("%s: output of Q %0d cycles after P's, expected 1", where, spacing));
    end
  endtask

  task automatic test_answer_bound();
    set_blind(0);
    set_ready(100);
    for (int group = 0; group < 8; group++) begin
      bit [4:0] banks [4];
      foreach (banks[k]) begin
        banks[k] = 5'(8 * k + group);
      end
      $display("[%0t] answer bound: tile 0 sends twelve requests to each of banks %0d, %0d, %0d and %0d behind a held output",
               $realtime, banks[0], banks[1], banks[2], banks[3]);
      for (int rise = ANSWER_RISE_FIRST; rise <= ANSWER_RISE_LAST; rise++) begin
        answer_bound_step(banks, 5'((group + 4) % 8), rise);
      end
    end
    drain("answer bound");
    check_counters("answer bound");
  endtask

  // Catch-up of the issue slots behind a contended batch
  // Every fourth batch of tile 0 holds four survivors of one bank on lanes 0 to 3 and needs four issue
  // cycles. The three batches after it hold survivors of other banks on lanes 4 to 7, and the younger issue
  // slot sends each of them in one of those cycles, so the tile issues a batch a cycle. Its batches in
  // flight then stay far below 32, and it must take the whole stream without a stall.
  task automatic test_catch_up();
    int count = 128;
    int worst = 0;
    longint start;
    set_blind(0);
    set_ready(100);
    wait_queues_empty();
    wait_tile_settled(0, 400);
    cycles(4);
    $display("[%0t] catch up: tile 0 takes %0d batches, every fourth with four survivors in one bank", $realtime,
             count);
    batch_log.delete();
    log_batches = 1;
    next_offer_edge(start);
    for (int n = 0; n < count; n++) begin
      bit [7:0] valid = 0;
      bit [31:0] id [8];
      foreach (id[lane]) begin
        id[lane] = {$urandom};
      end
      if (n % 4 == 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          id[lane] = vertex(fresh_local_in_bank(5'(n / 4 % 8)));
          valid[lane] = 1;
        end
      end else begin
        for (int lane = 4; lane < 8; lane++) begin
          id[lane] = vertex(fresh_local_in_bank(5'(8 + (4 * n + lane) % 24)));
          valid[lane] = 1;
        end
      end
      offer(0, valid, id);
    end
    collect_batches(0, count, 10 * count + 400, "catch up");
    check_taken("catch up", 0, start, count);
    foreach (batch_log[i]) begin
      check_batch_emitted(batch_log[i], 4, "catch up");
      if (batch_log[i].has_output && batch_log[i].output_edge - batch_log[i].accept_edge > worst) begin
        worst = int'(batch_log[i].output_edge - batch_log[i].accept_edge);
      end
    end
    $display("[%0t] catch up: %0d batches taken from edge %0d to %0d, largest latency %0d cycles", $realtime,
             batch_log.size(), start, last_accept_edge[0], worst);
    drain("catch up");
    check_counters("catch up");
  endtask

  // Check that a batch left with all its survivors new
  function automatic void check_batch_emitted(fcu_batch batch, int survivors, string where);
    if (batch == null) begin
      fail($sformatf("%s: batch not taken", where));
    end else if (batch.survivor.size() != survivors || !batch.has_output) begin
      fail($sformatf("%s: tile %0d batch accepted at edge %0d has %0d survivors and %s output", where, batch.tile,
                     batch.accept_edge, batch.survivor.size(), batch.has_output ? "an" : "no"));
    end
  endfunction

  // Survivors of one bank: the model cases on bank 0, then core resets after a grant
  // Many requests to one bank from one batch or from several tiles are bank contention, so no latency
  // bound applies. Every batch must still leave with its new vertices, and every clear must finish.
  task automatic test_same_bank();
    case_one_bank_batch();
    case_credit_exhaustion();
    case_two_banks_one_batch();
    case_bank_order_in_batch();
    $display("[%0t] case queue_full: every tile sends eight survivors in bank 0 in each of eight cycles", $realtime);
    queue_full_load(8, "queue_full");

    // Sweep the core reset over the trip of one request
    case_traversal("reset_after_grant");
    $display("[%0t] cases reset_after_grant and reset_with_answer_in_flight: core reset at cycles 0 to 16", $realtime);
    for (int k = 0; k <= 16; k++) begin
      case_reset_after_answer(k, RESET_LOAD_BATCHES);
    end
    drain("same bank");
    check_counters("same bank");
  endtask

  // Clear command meeting batches on every tile
  // The batches start at a given cycle after reg_req rises, with reg_req in a given quarter of the clk
  // cycle, and each tile is offered one in every cycle while lane_ready is 1. They mix vertices visited in
  // the ending traversal with fresh ones, so a read that met a half-cleared bitmap would show.
  function automatic void clear_race_batch(local_t old [$], output bit [7:0] valid, output bit [31:0] id [8],
                                           inout local_t sent [$]);
    valid = 8'hFF;
    for (int lane = 0; lane < 8; lane++) begin
      int choice = $urandom_range(7);
      if (choice < 3 && old.size() > 0) begin
        id[lane] = vertex(old[$urandom_range(old.size() - 1)]);
      end else if (choice == 3 && lane > 0) begin
        id[lane] = id[$urandom_range(lane - 1)];
      end else if (choice == 4) begin
        id[lane] = {$urandom};
        valid[lane] = 0;
      end else begin
        id[lane] = vertex(fresh_local());
      end
      if (valid[lane]) begin
        sent.push_back(id[lane][17:0]);
      end
    end
    if (valid == 0) begin
      valid = 8'h01;
    end
  endfunction

  function automatic int clk_quarter();
    real fraction = ($realtime - last_clk_rise) / clk_period;
    int quarter = int'($floor(fraction * 4.0));
    return (quarter > 3) ? 3 : (quarter < 0) ? 0 : quarter;
  endfunction

  task automatic clear_meets_batches(input int offset, input int quarter, inout int taken_before);
    local_t old [$];
    local_t sent [$];
    int tries = 0;
    longint request_edge;
    longint closed_edge = -1;
    int taken = 0;

    // Start from idle tiles and a traversal with visited vertices
    wait_queues_empty();
    drain("clear race, before the command");
    emitted_list(old, 48);
    if (old.size() < 24) begin
      for (int t = 0; t < TILES; t++) begin
        local_t values [$];
        for (int i = 0; i < 8; i++) begin
          values.push_back(fresh_local());
        end
        offer_locals(t, values);
      end
      drain("clear race, first vertices");
      emitted_list(old, 48);
    end

    // Raise reg_req in the wanted quarter of the clk cycle
    do begin
      @(negedge reg_clk);
      tries++;
    end while (clk_quarter() != quarter && tries < 64);
    next_partition = reg_partition;
    next_seed = reg_seed;
    next_window_enable = reg_window_enable;
    request_edge = edge_count + 1;
    log_batches = 1;
    batch_log.delete();
    fork
      begin
        reg_write(ADDR_CONTROL, {30'd0, 1'b1, reg_window_enable});
        clear_request_edge = edge_count + 1;
        clear_expected = 1;
      end
      begin
        cycles(offset);
        for (int t = 0; t < TILES; t++) begin
          for (int n = 0; n < 12; n++) begin
            bit [7:0] valid;
            bit [31:0] id [8];
            clear_race_batch(old, valid, id, sent);
            offer(t, valid, id);
          end
        end
      end
      begin
        while (lane_ready !== '0 && edge_count < request_edge + 200) begin
          @(negedge clk);
        end
        closed_edge = edge_count + 1;
      end
    join
    foreach (batch_log[i]) begin
      if (batch_log[i].accept_edge < closed_edge) begin
        taken++;
      end
    end
    log_batches = 0;
    taken_before += taken;
    wait_lanes_open("clear race");

    // Every vertex of the ended traversal and of the batches is new again
    stop_streams();
    for (int i = 0; i < ended_visited.size(); i++) begin
      sent.push_back(ended_visited[i]);
    end
    sent.shuffle();
    while (sent.size() > 96) begin
      void'(sent.pop_back());
    end
    resend(sent);
    wait_queues_empty();
  endtask

  task automatic test_clear_race();
    int taken_before = 0;
    int delay = -1;
    local_t values [$];
    set_ready(100);
    // Meet each offset with reg_req in one quarter, offset k in quarter k modulo 4
    for (int quarter = 0; quarter < 4; quarter++) begin
      string counts = "";
      for (int offset = quarter; offset < 16; offset += 4) begin
        int previous = taken_before;
        set_blind((offset / 4) % 2);
        clear_meets_batches(offset, quarter, taken_before);
        counts = {counts, $sformatf(" %0d", taken_before - previous)};
      end
      $display("[%0t] clear race, reg_req in quarter %0d of the clk cycle: batches taken before the lanes closed, by offset:%s",
               $realtime, quarter, counts);
    end
    if (taken_before == 0) begin
      fail("clear race: no batch was taken between the command and the lanes closing");
    end

    // Meet one batch with the clear, as the model cases do
    case_traversal("clear_with_answers_pending");
    values = '{LOCAL_BANK0_ROW0_BIT0, LOCAL_BANK0_ROW1_BIT0};
    clear_sweep(0, values, 16, "clear_with_answers_pending", delay);
    case_traversal("clear_around_accept");
    values = '{LOCAL_BANK0_ROW0_BIT0};
    clear_sweep(1, values, 4, "clear_around_accept", delay);
    $display("[%0t] clear race: %0d clear commands checked against lane_ready", $realtime, clear_close_checks);
    drain("clear race");
    check_counters("clear race");
  endtask

  // Register access caught by a core reset
  // reg_req rises at a reg_clk falling edge, and rst_n falls at an offset from it that sweeps several
  // clk and reg_clk cycles either side. An access acknowledged by the second reg_clk edge after rst_n
  // falls was performed before the reset, so its write is undone and its read stands. One acknowledged
  // later was performed after the reset.
  task automatic access_across_reset(input int kind, input realtime offset, input int hold,
                                     inout int outcomes [4]);
    bit write = (kind != 2);
    bit [7:0] address = (kind == 1) ? ADDR_HASH_SEED : ADDR_PARTITION;
    bit [31:0] value = (kind == 1) ? {14'd0, 18'($urandom) | 18'h1} : {18'd0, 14'($urandom) | 14'h1};
    bit [31:0] read_data;
    bit [31:0] seen;
    bit [31:0] expected;
    bit [31:0] before_reset;
    bit check = 1;
    bit done = 0;
    realtime request_time;
    realtime release_time;
    realtime ack_time;
    int ack_edge;
    int rises_before;
    string outcome;

    // Give PARTITION a known value ahead of a read
    wait_lanes_open("access across a reset");
    if (!write) begin
      reg_write(ADDR_PARTITION, value);
    end
    before_reset = write ? 32'd0 : value;

    @(negedge reg_clk);
    request_time = $realtime + 3 * reg_period;
    rises_before = ack_rises;
    fork
      begin
        repeat (3) @(negedge reg_clk);
        reg_access(write, address, value, read_data, done, hold);
      end
      begin
        #(3 * reg_period + offset);
        core_reset(CORE_RESET_CYCLES);
        release_time = $realtime;
      end
    join
    ack_time = ack_rise_time;
    ack_edge = ack_edges_after_fall;
    if (!done || ack_rises != rises_before + 1) begin
      fail($sformatf("access to 0x%02h across a reset: %0d acknowledges, access %s", address,
                     ack_rises - rises_before, done ? "done" : "not done"));
    end

    // Sort the access by the reg_clk edge of its acknowledge
    if (ack_time < core_fall_time || ack_edge <= 2) begin
      outcome = "before the reset";
      expected = write ? 32'd0 : before_reset;
      outcomes[0]++;
    end else if (ack_time < release_time + 2 * reg_period) begin
      outcome = "in the reset";
      check = 0;
      outcomes[1]++;
    end else begin
      realtime start = release_time + 4 * reg_period;
      outcome = "after the reset";
      expected = write ? value : 32'd0;
      outcomes[2]++;
      if (request_time > start) begin
        start = request_time;
      end
      if (ack_time - start > ACCESS_LIMIT * reg_period) begin
        fail($sformatf("access to 0x%02h acknowledged %0.1f ns after the core left reset", address,
                       ack_time - start));
      end
    end

    // Read back after the reset and its clear
    wait_lanes_open("access across a reset");
    if (write) begin
      reg_read(address, seen);
    end else begin
      seen = read_data;
    end
    $display("[%0t] %s 0x%02h, rst_n %0.2f ns after reg_req: reg_ack %0.2f ns after reg_req (reg_clk edge %0d after rst_n fell), held %0d, %s, %s 0x%08h",
             $realtime, write ? "write" : "read", address, offset, ack_time - request_time, ack_edge, hold, outcome,
             write ? "reads back" : "returned", seen);
    if (check && seen !== expected) begin
      outcomes[3]++;
      fail($sformatf("%s of 0x%02h acknowledged %s gives 0x%08h, expected 0x%08h", write ? "write" : "read",
                     address, outcome, seen, expected));
    end
    reg_read(ADDR_PARTITION, seen);
    reg_partition = seen[13:0];
    reg_read(ADDR_HASH_SEED, seen);
    reg_seed = seen[17:0];
  endtask

  // Send a few batches with IDs of the working partition and of another one
  task automatic partition_traffic(input bit [13:0] other);
    for (int n = 0; n < 4; n++) begin
      bit [31:0] id [8];
      for (int lane = 0; lane < 8; lane++) begin
        id[lane] = (lane % 3 == 0) ? {other, fresh_local()} : vertex(fresh_local());
      end
      offer($urandom_range(7), 8'hFF, id);
    end
    drain("access across a reset, traffic");
  endtask

  task automatic test_reset_write();
    int outcomes [4] = '{default: 0};
    int step = 0;
    set_blind(0);
    set_ready(100);
    for (realtime offset = -2.5 * reg_period; offset < 3.5 * reg_period; offset += 1.7 * clk_period) begin
      int kind = step % 3;
      bit [13:0] previous_partition = reg_partition;
      access_across_reset(kind, offset, (step / 3) % 4, outcomes);

      // Load the working copies and check that the partition read back is in effect
      if (kind == 0) begin
        clear_traversal("access across a reset");
        partition_traffic(previous_partition);
      end
      step++;
    end
    $display("[%0t] accesses across a core reset: %0d acknowledged before it, %0d in it, %0d after it, %0d wrong",
             $realtime, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    if (outcomes[0] == 0 || outcomes[2] == 0) begin
      fail("the sweep did not reach both outcomes of an access across a core reset");
    end

    // Core reset with requests queued for one bank, as the model case does
    case_traversal("reset_with_queued_request");
    $display("[%0t] case reset_with_queued_request: core reset at cycles 2 to 22", $realtime);
    for (int k = 0; k <= 20; k++) begin
      case_reset_with_queued_request(k);
    end
    check_register(ADDR_ID, "ID after accesses across resets");
    check_counters("accesses across resets");
  endtask

  // Cases from the counterexamples of the protocol models
  // Each case runs with seed 0, the window disabled and out_ready at 1, from a traversal in which its
  // vertices are new. Cycle 0 of a case is the edge at which its first batch is offered.
  localparam bit [17:0] LOCAL_BANK0_ROW0_BIT0 = 18'h00000;
  localparam bit [17:0] LOCAL_BANK0_ROW0_BIT1 = 18'h00021;
  localparam bit [17:0] LOCAL_BANK0_ROW1_BIT0 = 18'h00802;
  localparam bit [17:0] LOCAL_BANK1_ROW0_BIT0 = 18'h00001;
  localparam bit [17:0] LOCAL_BANK1_ROW1_BIT0 = 18'h00803;
  localparam int RESET_LOAD_BATCHES = 1;

  // Keep the case vertices out of random picks
  function automatic void mark_case_locals();
    used_local[LOCAL_BANK0_ROW0_BIT0] = 1;
    used_local[LOCAL_BANK0_ROW0_BIT1] = 1;
    used_local[LOCAL_BANK0_ROW1_BIT0] = 1;
    used_local[LOCAL_BANK1_ROW0_BIT0] = 1;
    used_local[LOCAL_BANK1_ROW1_BIT0] = 1;
  endfunction

  task automatic case_traversal(input string where);
    if (reg_window_enable || reg_seed != 0) begin
      set_config(0, reg_partition, 0);
    end else begin
      clear_traversal(where);
    end
    set_blind(0);
    set_ready(100);
    mark_case_locals();
  endtask

  // Eight local indices in one row of bank 0 at seed 0
  function automatic void row_in_bank0(int row, output local_t values [$]);
    values.delete();
    for (int i = 0; i < 8; i++) begin
      values.push_back(local_in_bank({7'(row), 6'(i)}, 5'd0, 18'd0));
      used_local[values[i]] = 1;
    end
  endfunction

  // Edge at which a batch queued now is offered first
  task automatic next_offer_edge(output longint edge_index);
    @(posedge clk);
    #0.05;
    edge_index = edge_count + 1;
  endtask

  // Check the edges at which a tile took the logged batches
  function automatic void check_taken(string where, int tile, longint first_edge, int count, int spacing = 1);
    int seen = 0;
    foreach (batch_log[i]) begin
      if (batch_log[i].tile != tile) begin
        continue;
      end
      if (batch_log[i].accept_edge != first_edge + seen * spacing) begin
        fail($sformatf("%s: tile %0d took its batch %0d at edge %0d, expected edge %0d", where, tile, seen + 1,
                       batch_log[i].accept_edge, first_edge + seen * spacing));
        return;
      end
      seen++;
    end
    if (seen != count) begin
      fail($sformatf("%s: tile %0d took %0d of %0d batches", where, tile, seen, count));
    end
  endfunction

  function automatic void check_logged_emitted(string where, int survivors);
    foreach (batch_log[i]) begin
      check_batch_emitted(batch_log[i], survivors, where);
    end
  endfunction

  task automatic wait_tiles_settled(input int limit);
    wait_queues_empty();
    for (int t = 0; t < TILES; t++) begin
      wait_tile_settled(t, limit);
    end
  endtask

  function automatic void withdraw(int tile);
    lane_queue[tile].delete();
    offering[tile] = 0;
    gap_left[tile] = 0;
  endfunction

  // Core reset of the minimum length, first seen low at the pin by a given edge
  task automatic core_reset_at(input longint start_edge, input string where);
    if (edge_count > start_edge - 2) begin
      fail($sformatf("%s: core reset asked for at edge %0d, too late at edge %0d", where, start_edge, edge_count));
    end
    do begin
      @(negedge clk);
    end while (edge_count < start_edge - 1);
    #0.05;
    core_reset(CORE_RESET_CYCLES);
  endtask

  // one_bank_batch, credit_exhaustion, two_banks_one_batch and bank_order_in_batch
  task automatic case_one_bank_batch();
    local_t listed [$] = '{18'h00000, 18'h00420, 18'h00840, 18'h00C60, 18'h01080, 18'h014A0, 18'h018C0, 18'h01CE0};
    longint start;
    case_traversal("one_bank_batch");
    foreach (listed[i]) begin
      if (bank_of(listed[i], 0) != 0) begin
        fail($sformatf("one_bank_batch: local 0x%05h is in bank %0d with seed 0, not 0", listed[i],
                       bank_of(listed[i], 0)));
      end
      used_local[listed[i]] = 1;
    end

    // Send the eight survivors of review R18 and write a clear at cycle 40
    $display("[%0t] case one_bank_batch: tile 0 sends eight survivors in bank 0, then a clear", $realtime);
    batch_log.delete();
    log_batches = 1;
    next_offer_edge(start);
    offer_locals(0, listed);
    while (edge_count < start + 40) begin
      @(negedge clk);
    end
    log_batches = 0;
    clear_traversal("one_bank_batch");
    check_taken("one_bank_batch", 0, start, 1);
    check_logged_emitted("one_bank_batch", 8);

    // Send the batch again after the clear
    batch_log.delete();
    log_batches = 1;
    offer_locals(0, listed);
    wait_tiles_settled(400);
    log_batches = 0;
    check_logged_emitted("one_bank_batch after the clear", 8);

    // Eight such batches in consecutive cycles
    batch_log.delete();
    log_batches = 1;
    next_offer_edge(start);
    for (int n = 0; n < 8; n++) begin
      local_t values [$];
      row_in_bank0(8 + n, values);
      offer_locals(0, values);
    end
    wait_tiles_settled(800);
    log_batches = 0;
    check_taken("one_bank_batch, eight batches", 0, start, 8);
    check_logged_emitted("one_bank_batch, eight batches", 8);
  endtask

  task automatic case_credit_exhaustion();
    longint start;
    $display("[%0t] case credit_exhaustion: tile 0 sends five batches of eight survivors in bank 0", $realtime);
    batch_log.delete();
    log_batches = 1;
    next_offer_edge(start);
    for (int n = 0; n < 5; n++) begin
      local_t values [$];
      row_in_bank0(16 + n, values);
      offer_locals(0, values);
    end
    wait_tiles_settled(800);
    log_batches = 0;
    check_taken("credit_exhaustion", 0, start, 5);
    check_logged_emitted("credit_exhaustion", 8);
    clear_traversal("credit_exhaustion");
    mark_case_locals();
  endtask

  task automatic case_two_banks_one_batch();
    local_t values [$] = '{LOCAL_BANK0_ROW0_BIT0, LOCAL_BANK1_ROW0_BIT0, LOCAL_BANK0_ROW1_BIT0, LOCAL_BANK1_ROW1_BIT0};
    $display("[%0t] case two_banks_one_batch: tile 0 sends two survivors in each of banks 0 and 1", $realtime);
    batch_log.delete();
    log_batches = 1;
    offer_locals(0, values);
    wait_tiles_settled(400);
    log_batches = 0;
    check_logged_emitted("two_banks_one_batch", 4);
  endtask

  task automatic case_bank_order_in_batch();
    local_t values [$];
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    case_traversal("bank_order_in_batch");
    $display("[%0t] case bank_order_in_batch: tile 1 sets 0x%05h, then tile 0 sends 0x%05h and 0x%05h", $realtime,
             LOCAL_BANK0_ROW1_BIT0, LOCAL_BANK0_ROW0_BIT0, LOCAL_BANK0_ROW1_BIT0);
    values = '{LOCAL_BANK0_ROW1_BIT0};
    offer_locals(1, values);
    wait_tiles_settled(400);
    cycles(10);
    reg_read(ADDR_BITMAP_HITS, hits_before);
    batch_log.delete();
    log_batches = 1;
    values = '{LOCAL_BANK0_ROW0_BIT0, LOCAL_BANK0_ROW1_BIT0};
    offer_locals(0, values);
    wait_tiles_settled(400);
    log_batches = 0;
    cycles(10);
    reg_read(ADDR_BITMAP_HITS, hits_after);
    check_logged_emitted("bank_order_in_batch", 2);
    if (hits_after != hits_before + 1) begin
      fail($sformatf("bank_order_in_batch: BITMAP_HITS went from %0d to %0d, expected one more", hits_before,
                     hits_after));
    end
  endtask

  // queue_full: every tile sends eight survivors in bank 0 in each of some consecutive cycles
  task automatic queue_full_load(input int batches, input string where);
    longint start;
    batch_log.delete();
    log_batches = 1;
    next_offer_edge(start);
    for (int t = 0; t < TILES; t++) begin
      for (int n = 0; n < batches; n++) begin
        local_t values [$];
        row_in_bank0(32 + 8 * t + n, values);
        offer_locals(t, values);
      end
    end
    wait_tiles_settled(8 * 64 * batches + 400);
    log_batches = 0;
    for (int t = 0; t < TILES; t++) begin
      check_taken(where, t, start, batches);
    end
    check_logged_emitted(where, 8);
  endtask

  // reset_after_grant and reset_with_answer_in_flight
  // Tile 1 sends one survivor, a core reset starts k cycles later, and after the reset's clear tile 1
  // sends another in the first cycle its lanes open, which must come back new at offset 0. The queue_full
  // load follows, with as many batches a tile as given.
  task automatic case_reset_after_answer(input int k, input int load_batches);
    local_t values [$];
    longint start;
    string where = $sformatf("reset_after_grant, core reset at cycle %0d", k);
    next_offer_edge(start);
    values = '{LOCAL_BANK0_ROW0_BIT0};
    offer_locals(1, values, 1);
    core_reset_at(start + 1 + k, where);
    if (last_accept_edge[1] != start + 1) begin
      fail($sformatf("%s: tile 1 took its batch at edge %0d, expected edge %0d", where, last_accept_edge[1],
                     start + 1));
    end

    // Offer the next request while the lanes are closed
    blind[1] = 1;
    values = '{LOCAL_BANK0_ROW0_BIT1};
    offer_locals(1, values);
    wait_lanes_open(where);
    mark_case_locals();
    wait_tiles_settled(400);
    blind[1] = 0;
    check_batch_emitted(model.tiles[1].last_accepted, 1, where);
    queue_full_load(load_batches, $sformatf("queue_full load after a core reset at cycle %0d", k));
  endtask

  // reset_with_queued_request
  // Tiles 1 to 7 send eight survivors in bank 0 in each of cycles 0 to 7 and tile 0 two in cycle 2, and a
  // core reset starts at cycle 2 + k. Tile 0 sends its batch again in the first cycle the lanes open, and it
  // must come back new at offset 0. Tile 0 then takes eight other vertices, so that its window, which the
  // reset enabled, no longer holds the case's vertices at the next step.
  task automatic case_reset_with_queued_request(input int k);
    local_t values [$];
    local_t batch [$] = '{LOCAL_BANK0_ROW0_BIT0, LOCAL_BANK0_ROW1_BIT0};
    longint start;
    string where = $sformatf("reset_with_queued_request, core reset at cycle %0d", k + 2);
    batch_log.delete();
    log_batches = 1;
    next_offer_edge(start);
    for (int t = 1; t < TILES; t++) begin
      for (int n = 0; n < 8; n++) begin
        row_in_bank0(32 + 8 * t + n, values);
        offer_locals(t, values);
      end
    end
    offer_locals(0, batch, 2);
    fork
      core_reset_at(start + 2 + k, where);
      begin
        wait (core_state == 2);
        for (int t = 1; t < TILES; t++) begin
          withdraw(t);
        end
        log_batches = 0;
        blind[0] = 1;
        offer_locals(0, batch);
      end
    join
    check_taken(where, 0, start + 2, 1);
    wait_lanes_open(where);
    mark_case_locals();
    wait_tiles_settled(400);
    blind[0] = 0;
    check_batch_emitted(model.tiles[0].last_accepted, 2, where);

    // Push the case's vertices out of tile 0's window
    values.delete();
    for (int i = 0; i < 8; i++) begin
      values.push_back(fresh_local());
    end
    offer_locals(0, values);
    wait_tiles_settled(400);
  endtask

  // Clear command at a set distance from a batch offered in one cycle only
  // reg_req rises at a reg_clk falling edge, and the first clk edge after it is the request edge. The
  // batch is offered lead cycles before that edge. Tile 7 takes nothing, so its lane_ready shows the edge
  // at which the clear closed the lanes. The task returns that edge less the batch's edge.
  task automatic clear_against_batch(input int tile, input local_t values [$], input int lead, input string where,
                                     output int closing, output bit taken);
    realtime next_rise;
    realtime command_time;
    int ahead;
    int gap;
    longint offer_edge;
    longint request_edge = -1;
    longint closed_edge = -1;
    wait_lanes_open(where);
    @(posedge clk);
    #0.05;
    next_rise = last_clk_rise + clk_rise_period;
    command_time = last_reg_fall + 3 * reg_period;
    ahead = int'($floor((command_time - next_rise) / clk_rise_period)) + 1;
    gap = ahead - lead;
    if (gap < 0) begin
      fail($sformatf("%s: lead %0d beyond the %0d cycles to the request", where, lead, ahead));
      gap = 0;
    end
    offer_edge = edge_count + 1 + gap;
    offer_locals(tile, values, gap, 1);
    next_partition = reg_partition;
    next_seed = reg_seed;
    next_window_enable = reg_window_enable;
    fork
      begin
        repeat (3) @(negedge reg_clk);
        request_edge = edge_count + 1;
        reg_write(ADDR_CONTROL, {30'd0, 1'b1, reg_window_enable});
        clear_request_edge = edge_count + 1;
        clear_expected = 1;
      end
      begin
        while (lane_ready[7] !== 1'b0 && edge_count < offer_edge + 200) begin
          @(negedge clk);
        end
        closed_edge = edge_count + 1;
      end
    join
    wait_lanes_open(where);
    closing = int'(closed_edge - offer_edge);
    taken = (last_accept_edge[tile] == offer_edge);
    if (request_edge - offer_edge != lead) begin
      $display("[%0t] note: %s: request edge %0d cycles after the batch, %0d planned", $realtime, where,
               request_edge - offer_edge, lead);
    end
  endtask

  // Sweep the clear so that the lanes close at every edge from cycle -1 to cycle last
  // The lanes close one or two cycles after the command, so this meets every command cycle from -2 to
  // last - 2. The first step finds the delay from the request edge to the closing, and each batch taken
  // after a clear is the first batch after it.
  function automatic string closing_text(int closing, bit taken);
    string text = $sformatf(" %0d", closing);
    if (!taken) begin
      text = {text, " (not taken)"};
    end
    return text;
  endfunction

  task automatic clear_sweep(input int tile, input local_t values [$], input int last, input string where,
                             inout int delay);
    bit met [] = new[last + 2];
    int closing;
    bit taken;
    string text = "";

    // Find the delay once, with the request edge at the batch's edge
    if (delay < 0) begin
      clear_against_batch(tile, values, 0, where, closing, taken);
      delay = closing;
      text = closing_text(closing, taken);
      if (closing >= -1 && closing <= last) begin
        met[closing + 1] = 1;
      end
    end
    for (int target = last; target >= -1; target--) begin
      if (met[target + 1]) begin
        continue;
      end
      clear_against_batch(tile, values, target - delay, where, closing, taken);
      text = {text, closing_text(closing, taken)};
      if (closing >= -1 && closing <= last) begin
        met[closing + 1] = 1;
      end
    end
    $display("[%0t] %s: the lanes closed %0d cycles after the request edge, at these cycles of the batch:%s",
             $realtime, where, delay, text);
    foreach (met[i]) begin
      if (!met[i]) begin
        fail($sformatf("%s: no step closed the lanes at cycle %0d of the batch", where, i - 1));
      end
    end

    // Send the batch once more after the last clear
    offer_locals(tile, values);
    wait_tiles_settled(400);
  endtask

  // back_to_back_same_row, back_to_back_same_bit, one_bank_two_lanes and answer_to_own_tile
  task automatic case_two_tiles(input string name, input int first_tile, input local_t first [$],
                                input int second_tile, input local_t second [$], input int second_gap);
    longint start;
    case_traversal(name);
    $display("[%0t] case %s: tile %0d in cycle 0, tile %0d in cycle %0d", $realtime, name, first_tile, second_tile,
             second_gap);
    batch_log.delete();
    log_batches = 1;
    next_offer_edge(start);
    offer_locals(first_tile, first);
    offer_locals(second_tile, second, (second_tile == first_tile) ? 0 : second_gap);
    wait_queues_empty();
    cycles(30);
    log_batches = 0;
    check_taken(name, first_tile, start, (second_tile == first_tile) ? 2 : 1);
    if (second_tile != first_tile) begin
      check_taken(name, second_tile, start + second_gap, 1);
    end
  endtask

  task automatic collision_cases();
    local_t first [$];
    local_t second [$];
    local_t third [$];
    longint start;

    first = '{LOCAL_BANK0_ROW0_BIT0};
    second = '{LOCAL_BANK0_ROW0_BIT1};
    case_two_tiles("back_to_back_same_row", 1, first, 0, second, 1);
    check_logged_emitted("back_to_back_same_row", 1);
    second = '{LOCAL_BANK0_ROW1_BIT0};
    case_two_tiles("back_to_back_same_row, other row", 1, first, 0, second, 1);
    check_logged_emitted("back_to_back_same_row, other row", 1);

    // The tile that took the vertex first must win it
    second = '{LOCAL_BANK0_ROW0_BIT0};
    case_two_tiles("back_to_back_same_bit", 1, first, 0, second, 1);
    if (model.emitter[LOCAL_BANK0_ROW0_BIT0] != 2) begin
      fail($sformatf("back_to_back_same_bit: local 0x%05h taken by tile 1 a cycle before tile 0 was emitted by %s",
                     LOCAL_BANK0_ROW0_BIT0, model.emitter[LOCAL_BANK0_ROW0_BIT0] == 0 ? "no tile" :
                     $sformatf("tile %0d", model.emitter[LOCAL_BANK0_ROW0_BIT0] - 1)));
    end

    second = '{LOCAL_BANK0_ROW0_BIT0, LOCAL_BANK0_ROW0_BIT1};
    case_two_tiles("one_bank_two_lanes", 0, first, 0, second, 1);
    if (batch_log.size() == 2) begin
      check_batch_emitted(batch_log[0], 1, "one_bank_two_lanes, first batch");
      check_batch_emitted(batch_log[1], 2, "one_bank_two_lanes, second batch");
    end

    case_traversal("answer_to_own_tile");
    $display("[%0t] case answer_to_own_tile: tile 1 alone", $realtime);
    offer_locals(1, first);
    wait_queues_empty();
    cycles(30);

    // Then tile 0 in cycle 1 and tile 1 again in cycle 2
    case_traversal("answer_to_own_tile");
    $display("[%0t] case answer_to_own_tile: tiles 1, 0 and 1 in cycles 0, 1 and 2", $realtime);
    second = '{LOCAL_BANK0_ROW0_BIT1};
    third = '{LOCAL_BANK0_ROW1_BIT0};
    batch_log.delete();
    log_batches = 1;
    next_offer_edge(start);
    offer_locals(1, first);
    offer_locals(0, second, 1);
    offer_locals(1, third, 1);
    wait_tiles_settled(400);
    log_batches = 0;
    check_taken("answer_to_own_tile", 1, start, 2, 2);
    check_taken("answer_to_own_tile", 0, start + 1, 1);
    check_logged_emitted("answer_to_own_tile", 1);
  endtask

  task automatic run_test(input string name);
    case (name)
      "smoke": test_smoke();
      "culled": test_culled();
      "latency": test_latency();
      "workload": test_workload();
      "collisions": test_collisions();
      "clear": test_clear();
      "resets": test_resets();
      "registers": test_registers();
      "filter": test_filter();
      "backpressure": test_backpressure();
      "back_to_back": test_back_to_back();
      "one_bank": test_one_bank();
      "answer_bound": test_answer_bound();
      "catch_up": test_catch_up();
      "same_bank": test_same_bank();
      "clear_race": test_clear_race();
      "reset_write": test_reset_write();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run the tests of a comma-separated list in order
  task automatic run_tests();
    string name = "";
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        $display("[%0t] starting %s", $realtime, name);
        max_edges = edge_count + 25000;
        run_test(name);
        name = "";
      end else begin
        name = {name, test_name[i]};
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    verbose = $test$plusargs("verbose");
    clk_high = clk_period / 2;
    clk_low = clk_period - clk_high;
    reg_phase = 0.37 + 0.61 * ((seed * 7 + test_name.len() * 3) % 7);
    void'($urandom(seed * 977 + test_name.len() * 131 + 7));
    model = new();
    model.test_name = test_name;
    set_ready(100);
    set_blind(1);
    $display("[%0t] test %s seed %0d clk %0.4f ns reg_clk phase %0.3f ns", $realtime, test_name, seed,
             clk_period, reg_phase);
    power_up();
    run_tests();
    $display("[%0t] %0d batches, %0d IDs accepted, %0d outputs checked, %0d races left free, %0d traversals",
             $realtime, accepted_batches_total, accepted_ids_total, latency_count, model.races, traversals);
    $display("[%0t] %0d register accesses, longest %0d reg_clk cycles to reg_ack", $realtime, access_count,
             access_wait_max);
    if (latency_runs > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (model.errors == 0) begin
      $display("[%0t] %s done after %0d cycles", $realtime, test_name, edge_count);
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %s: %0d errors", $realtime, test_name, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
