// Cero-FCU frontier compaction unit

module fcu
  import fcu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic [63:0]   lane_valid,
  input  logic [2047:0] lane_id,
  output logic [7:0]    lane_ready,
  output logic [63:0]   out_valid,
  output logic [2047:0] out_id,
  output logic [255:0]  out_offset,
  input  logic [7:0]    out_ready,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  // Window depth of fcu_tile as instantiated, for the WINDOW_DEPTH register
  localparam int WINDOW_DEPTH = TILE_WINDOW_DEPTH;

  logic                                          core_rst_n_north;
  logic                                          core_rst_n_south;
  logic                                          reg_side_reset;
  logic                                          handshake_reset;
  logic                                          core_reset_reg_side;
  logic                                          file_reset;

  logic [TILES-1:0][LANES-1:0]                   tile_req_valid;
  logic [TILES-1:0][LANES*BANK_WIDTH-1:0]        tile_req_bank;
  logic [TILES-1:0][LANES*ROW_WIDTH-1:0]         tile_req_row;
  logic [TILES-1:0][LANES*BIT_WIDTH-1:0]         tile_req_bit;
  logic [TILES-1:0][BANKS-1:0]                   tile_credit_return;
  logic [TILES-1:0][BANKS-1:0]                   tile_rsp_valid;
  logic [TILES-1:0][BANKS-1:0]                   tile_rsp_new;

  logic [TILES-1:0][LANES-1:0]                   link_valid;
  logic [TILES-1:0][LANES-1:0][BANK_WIDTH-1:0]   link_bank;
  logic [TILES-1:0][LANES-1:0][ROW_WIDTH-1:0]    link_row;
  logic [TILES-1:0][LANES-1:0][BIT_WIDTH-1:0]    link_bit;

  logic [GROUPS-1:0][TILES-1:0][BANKS_PER_GROUP-1:0] group_credit;
  logic [GROUPS-1:0][TILES-1:0][BANKS_PER_GROUP-1:0] group_rsp_valid;
  logic [GROUPS-1:0][TILES-1:0][BANKS_PER_GROUP-1:0] group_rsp_new;
  logic [GROUPS-1:0]                             group_idle;

  logic                                          lane_stop;
  logic                                          tile_clear;
  logic                                          cfg_window_enable;
  logic [PARTITION_WIDTH-1:0]                    cfg_partition;
  logic [SEED_WIDTH-1:0]                         cfg_hash_seed;
  logic [1:0]                                    half_window_enable;
  logic [1:0][PARTITION_WIDTH-1:0]               half_partition;
  logic [1:0][SEED_WIDTH-1:0]                    half_hash_seed;
  logic                                          zero_enable;
  logic [ROW_WIDTH-1:0]                          zero_row;
  logic                                          clearing;
  logic [TILES-1:0]                              tile_idle;

  logic [TILES-1:0][COUNT_WIDTH-1:0]             count_accepted;
  logic [TILES-1:0][COUNT_WIDTH-1:0]             count_foreign;
  logic [TILES-1:0][COUNT_WIDTH-1:0]             count_batch_dup;
  logic [TILES-1:0][COUNT_WIDTH-1:0]             count_window_dup;
  logic [TILES-1:0][COUNT_WIDTH-1:0]             count_hit;
  logic [TILES-1:0][COUNT_WIDTH-1:0]             count_new;
  logic [TILES-1:0]                              count_stall;

  logic                                          access;
  logic                                          access_write;
  logic [7:0]                                    access_address;
  logic [31:0]                                   access_write_data;
  logic [31:0]                                   access_read_data;
  logic                                          clear_command;
  logic                                          counter_reset;
  logic                                          window_enable;
  logic [PARTITION_WIDTH-1:0]                    partition;
  logic [SEED_WIDTH-1:0]                         hash_seed;
  logic                                          foreign_event;
  logic [31:0]                                   accepted_ids;
  logic [31:0]                                   foreign_ids;
  logic [31:0]                                   batch_duplicates;
  logic [31:0]                                   window_duplicates;
  logic [31:0]                                   bitmap_hits;
  logic [31:0]                                   new_vertices;
  logic [31:0]                                   stall_cycles;

  // Resets
  fcu_reset u_reset (
    .clk                 (clk),
    .reg_clk             (reg_clk),
    .rst_n               (rst_n),
    .reg_rst_n           (reg_rst_n),
    .test_mode           (test_mode),
    .core_rst_n_north    (core_rst_n_north),
    .core_rst_n_south    (core_rst_n_south),
    .reg_side_reset      (reg_side_reset),
    .handshake_reset     (handshake_reset),
    .core_reset_reg_side (core_reset_reg_side),
    .file_reset          (file_reset)
  );

  // Copy the working configuration to each half of the unit
  // The copies change only during a clear, while every tile is idle, and the lanes reopen two
  // cycles after the sequencer loads them, so the stage is never seen. It shortens the wire from
  // the sequencer to the outer tiles, which register the inputs again at their entry.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_window_enable[h] <= cfg_window_enable;
      half_partition[h] <= cfg_partition;
      half_hash_seed[h] <= cfg_hash_seed;
    end
  end

  // Tiles
  fcu_tile u_tile_0 (
    .clk               (clk),
    .rst_n             (core_rst_n_north),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .lane_valid        (lane_valid[7:0]),
    .lane_id           (lane_id[255:0]),
    .lane_ready        (lane_ready[0]),
    .out_valid         (out_valid[7:0]),
    .out_id            (out_id[255:0]),
    .out_offset        (out_offset[31:0]),
    .out_ready         (out_ready[0]),
    .req_valid         (tile_req_valid[0]),
    .req_bank          (tile_req_bank[0]),
    .req_row           (tile_req_row[0]),
    .req_bit           (tile_req_bit[0]),
    .credit_return     (tile_credit_return[0]),
    .rsp_valid         (tile_rsp_valid[0]),
    .rsp_new           (tile_rsp_new[0]),
    .cfg_window_enable (half_window_enable[0]),
    .cfg_partition     (half_partition[0]),
    .cfg_hash_seed     (half_hash_seed[0]),
    .lane_stop         (lane_stop),
    .tile_clear        (tile_clear),
    .tile_idle         (tile_idle[0]),
    .count_accepted    (count_accepted[0]),
    .count_foreign     (count_foreign[0]),
    .count_batch_dup   (count_batch_dup[0]),
    .count_window_dup  (count_window_dup[0]),
    .count_hit         (count_hit[0]),
    .count_new         (count_new[0]),
    .count_stall       (count_stall[0])
  );

  fcu_tile u_tile_1 (
    .clk               (clk),
    .rst_n             (core_rst_n_north),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .lane_valid        (lane_valid[15:8]),
    .lane_id           (lane_id[511:256]),
    .lane_ready        (lane_ready[1]),
    .out_valid         (out_valid[15:8]),
    .out_id            (out_id[511:256]),
    .out_offset        (out_offset[63:32]),
    .out_ready         (out_ready[1]),
    .req_valid         (tile_req_valid[1]),
    .req_bank          (tile_req_bank[1]),
    .req_row           (tile_req_row[1]),
    .req_bit           (tile_req_bit[1]),
    .credit_return     (tile_credit_return[1]),
    .rsp_valid         (tile_rsp_valid[1]),
    .rsp_new           (tile_rsp_new[1]),
    .cfg_window_enable (half_window_enable[0]),
    .cfg_partition     (half_partition[0]),
    .cfg_hash_seed     (half_hash_seed[0]),
    .lane_stop         (lane_stop),
    .tile_clear        (tile_clear),
    .tile_idle         (tile_idle[1]),
    .count_accepted    (count_accepted[1]),
    .count_foreign     (count_foreign[1]),
    .count_batch_dup   (count_batch_dup[1]),
    .count_window_dup  (count_window_dup[1]),
    .count_hit         (count_hit[1]),
    .count_new         (count_new[1]),
    .count_stall       (count_stall[1])
  );

  fcu_tile u_tile_2 (
    .clk               (clk),
    .rst_n             (core_rst_n_north),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .lane_valid        (lane_valid[23:16]),
    .lane_id           (lane_id[767:512]),
    .lane_ready        (lane_ready[2]),
    .out_valid         (out_valid[23:16]),
    .out_id            (out_id[767:512]),
    .out_offset        (out_offset[95:64]),
    .out_ready         (out_ready[2]),
    .req_valid         (tile_req_valid[2]),
    .req_bank          (tile_req_bank[2]),
    .req_row           (tile_req_row[2]),
    .req_bit           (tile_req_bit[2]),
    .credit_return     (tile_credit_return[2]),
    .rsp_valid         (tile_rsp_valid[2]),
    .rsp_new           (tile_rsp_new[2]),
    .cfg_window_enable (half_window_enable[0]),
    .cfg_partition     (half_partition[0]),
    .cfg_hash_seed     (half_hash_seed[0]),
    .lane_stop         (lane_stop),
    .tile_clear        (tile_clear),
    .tile_idle         (tile_idle[2]),
    .count_accepted    (count_accepted[2]),
    .count_foreign     (count_foreign[2]),
    .count_batch_dup   (count_batch_dup[2]),
    .count_window_dup  (count_window_dup[2]),
    .count_hit         (count_hit[2]),
    .count_new         (count_new[2]),
    .count_stall       (count_stall[2])
  );

  fcu_tile u_tile_3 (
    .clk               (clk),
    .rst_n             (core_rst_n_north),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .lane_valid        (lane_valid[31:24]),
    .lane_id           (lane_id[1023:768]),
    .lane_ready        (lane_ready[3]),
    .out_valid         (out_valid[31:24]),
    .out_id            (out_id[1023:768]),
    .out_offset        (out_offset[127:96]),
    .out_ready         (out_ready[3]),
    .req_valid         (tile_req_valid[3]),
    .req_bank          (tile_req_bank[3]),
    .req_row           (tile_req_row[3]),
    .req_bit           (tile_req_bit[3]),
    .credit_return     (tile_credit_return[3]),
    .rsp_valid         (tile_rsp_valid[3]),
    .rsp_new           (tile_rsp_new[3]),
    .cfg_window_enable (half_window_enable[0]),
    .cfg_partition     (half_partition[0]),
    .cfg_hash_seed     (half_hash_seed[0]),
    .lane_stop         (lane_stop),
    .tile_clear        (tile_clear),
    .tile_idle         (tile_idle[3]),
    .count_accepted    (count_accepted[3]),
    .count_foreign     (count_foreign[3]),
    .count_batch_dup   (count_batch_dup[3]),
    .count_window_dup  (count_window_dup[3]),
    .count_hit         (count_hit[3]),
    .count_new         (count_new[3]),
    .count_stall       (count_stall[3])
  );

  fcu_tile u_tile_4 (
    .clk               (clk),
    .rst_n             (core_rst_n_south),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16]),
    .lane_valid        (lane_valid[39:32]),
    .lane_id           (lane_id[1279:1024]),
    .lane_ready        (lane_ready[4]),
    .out_valid         (out_valid[39:32]),
    .out_id            (out_id[1279:1024]),
    .out_offset        (out_offset[159:128]),
    .out_ready         (out_ready[4]),
    .req_valid         (tile_req_valid[4]),
    .req_bank          (tile_req_bank[4]),
    .req_row           (tile_req_row[4]),
    .req_bit           (tile_req_bit[4]),
    .credit_return     (tile_credit_return[4]),
    .rsp_valid         (tile_rsp_valid[4]),
    .rsp_new           (tile_rsp_new[4]),
    .cfg_window_enable (half_window_enable[1]),
    .cfg_partition     (half_partition[1]),
    .cfg_hash_seed     (half_hash_seed[1]),
    .lane_stop         (lane_stop),
    .tile_clear        (tile_clear),
    .tile_idle         (tile_idle[4]),
    .count_accepted    (count_accepted[4]),
    .count_foreign     (count_foreign[4]),
    .count_batch_dup   (count_batch_dup[4]),
    .count_window_dup  (count_window_dup[4]),
    .count_hit         (count_hit[4]),
    .count_new         (count_new[4]),
    .count_stall       (count_stall[4])
  );

  fcu_tile u_tile_5 (
    .clk               (clk),
    .rst_n             (core_rst_n_south),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20]),
    .lane_valid        (lane_valid[47:40]),
    .lane_id           (lane_id[1535:1280]),
    .lane_ready        (lane_ready[5]),
    .out_valid         (out_valid[47:40]),
    .out_id            (out_id[1535:1280]),
    .out_offset        (out_offset[191:160]),
    .out_ready         (out_ready[5]),
    .req_valid         (tile_req_valid[5]),
    .req_bank          (tile_req_bank[5]),
    .req_row           (tile_req_row[5]),
    .req_bit           (tile_req_bit[5]),
    .credit_return     (tile_credit_return[5]),
    .rsp_valid         (tile_rsp_valid[5]),
    .rsp_new           (tile_rsp_new[5]),
    .cfg_window_enable (half_window_enable[1]),
    .cfg_partition     (half_partition[1]),
    .cfg_hash_seed     (half_hash_seed[1]),
    .lane_stop         (lane_stop),
    .tile_clear        (tile_clear),
    .tile_idle         (tile_idle[5]),
    .count_accepted    (count_accepted[5]),
    .count_foreign     (count_foreign[5]),
    .count_batch_dup   (count_batch_dup[5]),
    .count_window_dup  (count_window_dup[5]),
    .count_hit         (count_hit[5]),
    .count_new         (count_new[5]),
    .count_stall       (count_stall[5])
  );

  fcu_tile u_tile_6 (
    .clk               (clk),
    .rst_n             (core_rst_n_south),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24]),
    .lane_valid        (lane_valid[55:48]),
    .lane_id           (lane_id[1791:1536]),
    .lane_ready        (lane_ready[6]),
    .out_valid         (out_valid[55:48]),
    .out_id            (out_id[1791:1536]),
    .out_offset        (out_offset[223:192]),
    .out_ready         (out_ready[6]),
    .req_valid         (tile_req_valid[6]),
    .req_bank          (tile_req_bank[6]),
    .req_row           (tile_req_row[6]),
    .req_bit           (tile_req_bit[6]),
    .credit_return     (tile_credit_return[6]),
    .rsp_valid         (tile_rsp_valid[6]),
    .rsp_new           (tile_rsp_new[6]),
    .cfg_window_enable (half_window_enable[1]),
    .cfg_partition     (half_partition[1]),
    .cfg_hash_seed     (half_hash_seed[1]),
    .lane_stop         (lane_stop),
    .tile_clear        (tile_clear),
    .tile_idle         (tile_idle[6]),
    .count_accepted    (count_accepted[6]),
    .count_foreign     (count_foreign[6]),
    .count_batch_dup   (count_batch_dup[6]),
    .count_window_dup  (count_window_dup[6]),
    .count_hit         (count_hit[6]),
    .count_new         (count_new[6]),
    .count_stall       (count_stall[6])
  );

  fcu_tile u_tile_7 (
    .clk               (clk),
    .rst_n             (core_rst_n_south),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28]),
    .lane_valid        (lane_valid[63:56]),
    .lane_id           (lane_id[2047:1792]),
    .lane_ready        (lane_ready[7]),
    .out_valid         (out_valid[63:56]),
    .out_id            (out_id[2047:1792]),
    .out_offset        (out_offset[255:224]),
    .out_ready         (out_ready[7]),
    .req_valid         (tile_req_valid[7]),
    .req_bank          (tile_req_bank[7]),
    .req_row           (tile_req_row[7]),
    .req_bit           (tile_req_bit[7]),
    .credit_return     (tile_credit_return[7]),
    .rsp_valid         (tile_rsp_valid[7]),
    .rsp_new           (tile_rsp_new[7]),
    .cfg_window_enable (half_window_enable[1]),
    .cfg_partition     (half_partition[1]),
    .cfg_hash_seed     (half_hash_seed[1]),
    .lane_stop         (lane_stop),
    .tile_clear        (tile_clear),
    .tile_idle         (tile_idle[7]),
    .count_accepted    (count_accepted[7]),
    .count_foreign     (count_foreign[7]),
    .count_batch_dup   (count_batch_dup[7]),
    .count_window_dup  (count_window_dup[7]),
    .count_hit         (count_hit[7]),
    .count_new         (count_new[7]),
    .count_stall       (count_stall[7])
  );

  // Own scan chains are stitched by the flow
  assign scan_out[39:32] = '0;

  // Register each tile's requests at the spine entry
  fcu_request_link u_link_0 (
    .clk        (clk),
    .reset_n_in (core_rst_n_north),
    .req_valid  (tile_req_valid[0]),
    .req_bank   (tile_req_bank[0]),
    .req_row    (tile_req_row[0]),
    .req_bit    (tile_req_bit[0]),
    .link_valid (link_valid[0]),
    .link_bank  (link_bank[0]),
    .link_row   (link_row[0]),
    .link_bit   (link_bit[0])
  );

  fcu_request_link u_link_1 (
    .clk        (clk),
    .reset_n_in (core_rst_n_north),
    .req_valid  (tile_req_valid[1]),
    .req_bank   (tile_req_bank[1]),
    .req_row    (tile_req_row[1]),
    .req_bit    (tile_req_bit[1]),
    .link_valid (link_valid[1]),
    .link_bank  (link_bank[1]),
    .link_row   (link_row[1]),
    .link_bit   (link_bit[1])
  );

  fcu_request_link u_link_2 (
    .clk        (clk),
    .reset_n_in (core_rst_n_north),
    .req_valid  (tile_req_valid[2]),
    .req_bank   (tile_req_bank[2]),
    .req_row    (tile_req_row[2]),
    .req_bit    (tile_req_bit[2]),
    .link_valid (link_valid[2]),
    .link_bank  (link_bank[2]),
    .link_row   (link_row[2]),
    .link_bit   (link_bit[2])
  );

  fcu_request_link u_link_3 (
    .clk        (clk),
    .reset_n_in (core_rst_n_north),
    .req_valid  (tile_req_valid[3]),
    .req_bank   (tile_req_bank[3]),
    .req_row    (tile_req_row[3]),
    .req_bit    (tile_req_bit[3]),
    .link_valid (link_valid[3]),
    .link_bank  (link_bank[3]),
    .link_row   (link_row[3]),
    .link_bit   (link_bit[3])
  );

  fcu_request_link u_link_4 (
    .clk        (clk),
    .reset_n_in (core_rst_n_south),
    .req_valid  (tile_req_valid[4]),
    .req_bank   (tile_req_bank[4]),
    .req_row    (tile_req_row[4]),
    .req_bit    (tile_req_bit[4]),
    .link_valid (link_valid[4]),
    .link_bank  (link_bank[4]),
    .link_row   (link_row[4]),
    .link_bit   (link_bit[4])
  );

  fcu_request_link u_link_5 (
    .clk        (clk),
    .reset_n_in (core_rst_n_south),
    .req_valid  (tile_req_valid[5]),
    .req_bank   (tile_req_bank[5]),
    .req_row    (tile_req_row[5]),
    .req_bit    (tile_req_bit[5]),
    .link_valid (link_valid[5]),
    .link_bank  (link_bank[5]),
    .link_row   (link_row[5]),
    .link_bit   (link_bit[5])
  );

  fcu_request_link u_link_6 (
    .clk        (clk),
    .reset_n_in (core_rst_n_south),
    .req_valid  (tile_req_valid[6]),
    .req_bank   (tile_req_bank[6]),
    .req_row    (tile_req_row[6]),
    .req_bit    (tile_req_bit[6]),
    .link_valid (link_valid[6]),
    .link_bank  (link_bank[6]),
    .link_row   (link_row[6]),
    .link_bit   (link_bit[6])
  );

  fcu_request_link u_link_7 (
    .clk        (clk),
    .reset_n_in (core_rst_n_south),
    .req_valid  (tile_req_valid[7]),
    .req_bank   (tile_req_bank[7]),
    .req_row    (tile_req_row[7]),
    .req_bit    (tile_req_bit[7]),
    .link_valid (link_valid[7]),
    .link_bank  (link_bank[7]),
    .link_row   (link_row[7]),
    .link_bit   (link_bit[7])
  );

  // Return credits and responses in tile order
  // Bank b of the unit is {bank within group, group}, so tile bit 8k+g comes from group g, bank k.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_channel
    for (genvar t = 0; t < TILES; t++) begin : gen_tile
      for (genvar k = 0; k < BANKS_PER_GROUP; k++) begin : gen_bank
        assign tile_credit_return[t][GROUPS*k + g] = group_credit[g][t][k];
        assign tile_rsp_valid[t][GROUPS*k + g] = group_rsp_valid[g][t][k];
        assign tile_rsp_new[t][GROUPS*k + g] = group_rsp_new[g][t][k];
      end
    end
  end

  // Bank groups of the spine
  fcu_bank_group #(
    .GROUP (0)
  ) u_group_0 (
    .clk            (clk),
    .reset_n_in     (core_rst_n_north),
    .scan_en        (scan_en),
    .request_valid  (link_valid),
    .request_bank   (link_bank),
    .request_row    (link_row),
    .request_bit    (link_bit),
    .credit         (group_credit[0]),
    .response_valid (group_rsp_valid[0]),
    .response_new   (group_rsp_new[0]),
    .zero_enable_in (zero_enable),
    .zero_row_in    (zero_row),
    .idle           (group_idle[0])
  );

  fcu_bank_group #(
    .GROUP (1)
  ) u_group_1 (
    .clk            (clk),
    .reset_n_in     (core_rst_n_north),
    .scan_en        (scan_en),
    .request_valid  (link_valid),
    .request_bank   (link_bank),
    .request_row    (link_row),
    .request_bit    (link_bit),
    .credit         (group_credit[1]),
    .response_valid (group_rsp_valid[1]),
    .response_new   (group_rsp_new[1]),
    .zero_enable_in (zero_enable),
    .zero_row_in    (zero_row),
    .idle           (group_idle[1])
  );

  fcu_bank_group #(
    .GROUP (2)
  ) u_group_2 (
    .clk            (clk),
    .reset_n_in     (core_rst_n_north),
    .scan_en        (scan_en),
    .request_valid  (link_valid),
    .request_bank   (link_bank),
    .request_row    (link_row),
    .request_bit    (link_bit),
    .credit         (group_credit[2]),
    .response_valid (group_rsp_valid[2]),
    .response_new   (group_rsp_new[2]),
    .zero_enable_in (zero_enable),
    .zero_row_in    (zero_row),
    .idle           (group_idle[2])
  );

  fcu_bank_group #(
    .GROUP (3)
  ) u_group_3 (
    .clk            (clk),
    .reset_n_in     (core_rst_n_north),
    .scan_en        (scan_en),
    .request_valid  (link_valid),
    .request_bank   (link_bank),
    .request_row    (link_row),
    .request_bit    (link_bit),
    .credit         (group_credit[3]),
    .response_valid (group_rsp_valid[3]),
    .response_new   (group_rsp_new[3]),
    .zero_enable_in (zero_enable),
    .zero_row_in    (zero_row),
    .idle           (group_idle[3])
  );

  fcu_bank_group #(
    .GROUP (4)
  ) u_group_4 (
    .clk            (clk),
    .reset_n_in     (core_rst_n_south),
    .scan_en        (scan_en),
    .request_valid  (link_valid),
    .request_bank   (link_bank),
    .request_row    (link_row),
    .request_bit    (link_bit),
    .credit         (group_credit[4]),
    .response_valid (group_rsp_valid[4]),
    .response_new   (group_rsp_new[4]),
    .zero_enable_in (zero_enable),
    .zero_row_in    (zero_row),
    .idle           (group_idle[4])
  );

  fcu_bank_group #(
    .GROUP (5)
  ) u_group_5 (
    .clk            (clk),
    .reset_n_in     (core_rst_n_south),
    .scan_en        (scan_en),
    .request_valid  (link_valid),
    .request_bank   (link_bank),
    .request_row    (link_row),
    .request_bit    (link_bit),
    .credit         (group_credit[5]),
    .response_valid (group_rsp_valid[5]),
    .response_new   (group_rsp_new[5]),
    .zero_enable_in (zero_enable),
    .zero_row_in    (zero_row),
    .idle           (group_idle[5])
  );

  fcu_bank_group #(
    .GROUP (6)
  ) u_group_6 (
    .clk            (clk),
    .reset_n_in     (core_rst_n_south),
    .scan_en        (scan_en),
    .request_valid  (link_valid),
    .request_bank   (link_bank),
    .request_row    (link_row),
    .request_bit    (link_bit),
    .credit         (group_credit[6]),
    .response_valid (group_rsp_valid[6]),
    .response_new   (group_rsp_new[6]),
    .zero_enable_in (zero_enable),
    .zero_row_in    (zero_row),
    .idle           (group_idle[6])
  );

  fcu_bank_group #(
    .GROUP (7)
  ) u_group_7 (
    .clk            (clk),
    .reset_n_in     (core_rst_n_south),
    .scan_en        (scan_en),
    .request_valid  (link_valid),
    .request_bank   (link_bank),
    .request_row    (link_row),
    .request_bit    (link_bit),
    .credit         (group_credit[7]),
    .response_valid (group_rsp_valid[7]),
    .response_new   (group_rsp_new[7]),
    .zero_enable_in (zero_enable),
    .zero_row_in    (zero_row),
    .idle           (group_idle[7])
  );

  // Clear sequencer
  fcu_sequencer u_sequencer (
    .clk               (clk),
    .reset_n_in        (core_rst_n_north),
    .clear_command     (clear_command),
    .tile_idle         (tile_idle),
    .group_idle        (group_idle),
    .window_enable     (window_enable),
    .partition         (partition),
    .hash_seed         (hash_seed),
    .lane_stop         (lane_stop),
    .tile_clear        (tile_clear),
    .cfg_window_enable (cfg_window_enable),
    .cfg_partition     (cfg_partition),
    .cfg_hash_seed     (cfg_hash_seed),
    .zero_enable       (zero_enable),
    .zero_row          (zero_row),
    .clearing          (clearing)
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

  fcu_reg_file #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_reg_file (
    .clk               (clk),
    .file_reset_in     (file_reset),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_data         (access_read_data),
    .tile_idle         (tile_idle),
    .clearing          (clearing),
    .foreign_event     (foreign_event),
    .accepted_ids      (accepted_ids),
    .foreign_ids       (foreign_ids),
    .batch_duplicates  (batch_duplicates),
    .window_duplicates (window_duplicates),
    .bitmap_hits       (bitmap_hits),
    .new_vertices      (new_vertices),
    .stall_cycles      (stall_cycles),
    .clear_command     (clear_command),
    .counter_reset     (counter_reset),
    .window_enable     (window_enable),
    .partition         (partition),
    .hash_seed         (hash_seed)
  );

  // Event counters
  fcu_event_counters u_counters (
    .clk               (clk),
    .reset_n_in        (core_rst_n_north),
    .counter_reset     (counter_reset),
    .count_accepted    (count_accepted),
    .count_foreign     (count_foreign),
    .count_batch_dup   (count_batch_dup),
    .count_window_dup  (count_window_dup),
    .count_hit         (count_hit),
    .count_new         (count_new),
    .count_stall       (count_stall),
    .accepted_ids      (accepted_ids),
    .foreign_ids       (foreign_ids),
    .batch_duplicates  (batch_duplicates),
    .window_duplicates (window_duplicates),
    .bitmap_hits       (bitmap_hits),
    .new_vertices      (new_vertices),
    .stall_cycles      (stall_cycles),
    .foreign_event     (foreign_event)
  );

endmodule
