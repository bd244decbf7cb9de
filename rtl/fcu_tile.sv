// Cero-FCU tile

module fcu_tile
  import fcu_pkg::*;
#(
  parameter int WINDOW_DEPTH = TILE_WINDOW_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES*ID_WIDTH-1:0]           lane_id,
  output logic                                lane_ready,

  output logic [LANES-1:0]                    out_valid,
  output logic [LANES*ID_WIDTH-1:0]           out_id,
  output logic [ID_WIDTH-1:0]                 out_offset,
  input  logic                                out_ready,

  output logic [LANES-1:0]                    req_valid,
  output logic [LANES*BANK_WIDTH-1:0]         req_bank,
  output logic [LANES*ROW_WIDTH-1:0]          req_row,
  output logic [LANES*BIT_WIDTH-1:0]          req_bit,
  input  logic [BANKS-1:0]                    credit_return,
  input  logic [BANKS-1:0]                    rsp_valid,
  input  logic [BANKS-1:0]                    rsp_new,

  input  logic                                cfg_window_enable,
  input  logic [PARTITION_WIDTH-1:0]          cfg_partition,
  input  logic [SEED_WIDTH-1:0]               cfg_hash_seed,
  input  logic                                lane_stop,
  input  logic                                tile_clear,
  output logic                                tile_idle,
  output logic [COUNT_WIDTH-1:0]              count_accepted,
  output logic [COUNT_WIDTH-1:0]              count_foreign,
  output logic [COUNT_WIDTH-1:0]              count_batch_dup,
  output logic [COUNT_WIDTH-1:0]              count_window_dup,
  output logic [COUNT_WIDTH-1:0]              count_hit,
  output logic [COUNT_WIDTH-1:0]              count_new,
  output logic                                count_stall,

  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [3:0]                          scan_in,
  output logic [3:0]                          scan_out
);

  // Window storage rounds the depth up to whole columns of eight
  localparam int WINDOW_ENTRIES = ((WINDOW_DEPTH + LANES - 1) / LANES) * LANES;
  localparam int ANSWER_FILL_WIDTH = $clog2(ANSWER_DEPTH + 1);

  logic                                         reset;
  logic                                         reset_next;
  logic                                         ready;
  logic                                         accept;
  logic [5:0]                                   held;
  logic [5:0]                                   held_next;
  logic [5:0]                                   held_up;
  logic [5:0]                                   held_down;
  logic                                         held_room;
  logic                                         retired;
  logic                                         window_enable;
  logic [PARTITION_WIDTH-1:0]                   partition;
  logic [SEED_WIDTH-1:0]                        hash_seed;
  logic                                         lane_clk;
  logic [LANES-1:0]                             batch_valid;
  logic [LANES-1:0][ID_WIDTH-1:0]               batch_id;

  logic [WINDOW_ENTRIES-1:0][LOCAL_WIDTH-1:0]   entry_local;
  logic [WINDOW_ENTRIES-1:0]                    entry_live;
  logic [WINDOW_ENTRIES-1:0][4:0]               entry_slack;
  logic [5:0]                                   window_pointer;

  logic                                         stage_valid;
  logic [LANES-1:0]                             stage_survivor;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]            stage_local;
  logic [3:0]                                   stage_count;
  logic [LANES-1:0][2:0]                        stage_rank;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]            stage_word;
  logic [LANES-1:0][BANK_WIDTH-1:0]             stage_bank;
  logic [LOCAL_WIDTH-1:0][LANES-1:0]            stage_planes;

  logic [SLOT_WIDTH:0]                          write_pointer;
  logic [SLOT_WIDTH:0]                          write_pointer_next;

  logic [SLOTS-1:0][LOCAL_WIDTH-1:0][LANES-1:0] slot_planes;
  logic [SLOTS-1:0][LANES-1:0]                  slot_survivor;

  logic [LANES-1:0][BANK_WIDTH-1:0]             request_bank;
  logic [LANES-1:0][ROW_WIDTH-1:0]              request_row;
  logic [LANES-1:0][BIT_WIDTH-1:0]              request_bit;

  logic [BANKS-1:0][LANES-1:0]                  queue_front;
  logic [BANKS-1:0][ANSWER_FILL_WIDTH-1:0]      fill_hold;

  logic                                         retire;
  logic [BANKS-1:0][3:0]                        retire_count;
  logic [LANES-1:0]                             output_valid;
  logic [LANES-1:0][ID_WIDTH-1:0]               output_id;

  // Swap bit 8i + j with bit 8j + i of an 8-by-8 block
  function automatic logic [63:0] transpose(input logic [63:0] bits);
    logic [63:0] step;
    step = (bits & 64'hAA55_AA55_AA55_AA55) | ((bits & 64'h00AA_00AA_00AA_00AA) << 7)
           | ((bits >> 7) & 64'h00AA_00AA_00AA_00AA);
    step = (step & 64'hCCCC_3333_CCCC_3333) | ((step & 64'h0000_CCCC_0000_CCCC) << 14)
           | ((step >> 14) & 64'h0000_CCCC_0000_CCCC);
    step = (step & 64'hF0F0_F0F0_0F0F_0F0F) | ((step & 64'h0000_0000_F0F0_F0F0) << 28)
           | ((step >> 28) & 64'h0000_0000_F0F0_F0F0);
    return step;
  endfunction

  // Register the reset at the tile entry
  assign reset_next = !rst_n;

  always_ff @(posedge clk) begin
    reset <= reset_next;
  end

  // Open the lanes only while every batch in flight is sure of a slot
  // Batches count from acceptance, so the stages ahead of the slot write never stall.
  // The ready register also sees the incoming reset, so the port closes in the first reset cycle.
  // The count for each outcome is prepared from registers, because accept comes late from the lane
  // port. A retired batch leaves the count one cycle late, from a register, which keeps out_ready
  // away from the count, the ready register and the idle flag at the spine-facing edge.
  assign lane_ready = ready;
  assign accept = ready && (lane_valid != '0);
  assign held_up = held + 6'd1;
  assign held_down = held - 6'd1;

  always_comb begin
    if (accept && !retired) begin
      held_next = held_up;
      held_room = (held_up < 6'(SLOTS));
    end else if (retired && !accept) begin
      held_next = held_down;
      held_room = (held_down < 6'(SLOTS));
    end else begin
      held_next = held;
      held_room = (held < 6'(SLOTS));
    end
  end

  // Report idle from registers and this cycle's accept
  // The flag falls at the edge that captures a batch and rises a cycle or two after the last one
  // has left.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      held <= 6'd0;
      retired <= 1'b0;
      tile_idle <= 1'b1;
      count_stall <= 1'b0;
    end else begin
      ready <= !reset_next && !lane_stop && held_room;
      held <= held_next;
      retired <= retire;
      tile_idle <= !accept && (held == 6'd0) && (output_valid == '0);
      count_stall <= (lane_valid != '0) && !ready;
    end
  end

  // Register the configuration at the tile entry
  // The working copies change only in a clear while the tile is idle, and the lanes reopen at least
  // two cycles later, so the extra cycle is never seen.
  always_ff @(posedge clk) begin
    window_enable <= cfg_window_enable;
    partition <= cfg_partition;
    hash_seed <= cfg_hash_seed;
  end

  // Capture the batch
  fcu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (ready | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    batch_id <= lane_id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_valid <= '0;
    end else begin
      batch_valid <= ready ? lane_valid : '0;
    end
  end

  // Filter against the batch and the window
  fcu_tile_window #(
    .DEPTH   (WINDOW_DEPTH),
    .ENTRIES (WINDOW_ENTRIES)
  ) u_window (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .clear         (tile_clear),
    .push_survivor (stage_survivor),
    .push_local    (stage_local),
    .push_count    (stage_count),
    .push_rank     (stage_rank),
    .entry_local   (entry_local),
    .entry_live    (entry_live),
    .entry_slack   (entry_slack),
    .write_pointer (window_pointer)
  );

  fcu_tile_filter #(
    .DEPTH   (WINDOW_DEPTH),
    .ENTRIES (WINDOW_ENTRIES)
  ) u_filter (
    .clk               (clk),
    .reset             (reset),
    .lane_valid        (batch_valid),
    .lane_id           (batch_id),
    .window_enable     (window_enable),
    .partition         (partition),
    .entry_local       (entry_local),
    .entry_live        (entry_live),
    .entry_slack       (entry_slack),
    .window_column     (window_pointer[2:0]),
    .stage_valid       (stage_valid),
    .stage_survivor    (stage_survivor),
    .stage_local       (stage_local),
    .stage_count       (stage_count),
    .stage_rank        (stage_rank),
    .count_accepted    (count_accepted),
    .count_foreign     (count_foreign),
    .count_batch_dup   (count_batch_dup),
    .count_window_dup  (count_window_dup)
  );

  // Hash survivors to their banks and write the slot by bit planes
  // Bits 0 to 15 turn into planes as two 8-by-8 transposes.
  always_comb begin
    logic [LANES-1:0][7:0] low;
    logic [LANES-1:0][7:0] high;
    for (int k = 0; k < LANES; k++) begin
      stage_bank[k] = bank_of(stage_local[k], hash_seed);
      stage_word[k] = {stage_local[k][LOCAL_WIDTH-1:5], stage_bank[k]};
      low[k] = stage_word[k][7:0];
      high[k] = stage_word[k][15:8];
      stage_planes[16][k] = stage_word[k][16];
      stage_planes[17][k] = stage_word[k][17];
    end
    stage_planes[7:0] = transpose(low);
    stage_planes[15:8] = transpose(high);
  end

  assign write_pointer_next = write_pointer + (SLOT_WIDTH + 1)'(stage_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  fcu_tile_slots u_slots (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_valid    (stage_valid),
    .write_slot     (write_pointer[SLOT_WIDTH-1:0]),
    .write_survivor (stage_survivor),
    .write_planes   (stage_planes),
    .slot_planes    (slot_planes),
    .slot_survivor  (slot_survivor)
  );

  // Issue requests from the two oldest slots with waiting survivors
  fcu_tile_issue u_issue (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .slot_planes    (slot_planes),
    .slot_survivor  (slot_survivor),
    .write_valid    (stage_valid),
    .write_pointer  (write_pointer),
    .write_survivor (stage_survivor),
    .write_word     (stage_word),
    .credit_return  (credit_return),
    .retire         (retire),
    .retire_count   (retire_count),
    .req_valid      (req_valid),
    .req_bank       (request_bank),
    .req_row        (request_row),
    .req_bit        (request_bit)
  );

  assign req_bank = request_bank;
  assign req_row = request_row;
  assign req_bit = request_bit;

  // Queue the answers of each bank in issue order
  fcu_tile_response u_response (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .rsp_valid    (rsp_valid),
    .rsp_new      (rsp_new),
    .retire       (retire),
    .retire_count (retire_count),
    .queue_front  (queue_front),
    .fill_hold    (fill_hold)
  );

  // Retire, compact and emit in acceptance order
  fcu_tile_output u_output (
    .clk                (clk),
    .reset              (reset),
    .reset_next         (reset_next),
    .scan_en            (scan_en),
    .clear              (tile_clear),
    .partition          (partition),
    .hash_seed          (hash_seed),
    .slot_planes        (slot_planes),
    .slot_survivor      (slot_survivor),
    .queue_front        (queue_front),
    .fill_hold          (fill_hold),
    .write_valid        (stage_valid),
    .write_slot         (write_pointer[SLOT_WIDTH-1:0]),
    .write_survivor     (stage_survivor),
    .write_word         (stage_word),
    .write_local        (stage_local),
    .write_pointer_next (write_pointer_next),
    .out_ready          (out_ready),
    .retire             (retire),
    .retire_count       (retire_count),
    .output_valid       (output_valid),
    .out_id             (output_id),
    .out_offset         (out_offset),
    .count_hit          (count_hit),
    .count_new          (count_new)
  );

  assign out_valid = output_valid;
  assign out_id = output_id;

  // Chains are stitched in the layout flow
  assign scan_out = 4'b0000;

endmodule
