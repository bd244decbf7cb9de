// Tile two-stage lane filter

module fcu_tile_filter
  import fcu_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int ENTRIES = 32
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES-1:0][ID_WIDTH-1:0]      lane_id,
  input  logic                                window_enable,
  input  logic [PARTITION_WIDTH-1:0]          partition,
  input  logic [ENTRIES-1:0][LOCAL_WIDTH-1:0] entry_local,
  input  logic [ENTRIES-1:0]                  entry_live,
  input  logic [ENTRIES-1:0][4:0]             entry_slack,
  input  logic [2:0]                          window_column,
  output logic                                stage_valid,
  output logic [LANES-1:0]                    stage_survivor,
  output logic [LANES-1:0][LOCAL_WIDTH-1:0]   stage_local,
  output logic [3:0]                          stage_count,
  output logic [LANES-1:0][2:0]               stage_rank,
  output logic [COUNT_WIDTH-1:0]              count_accepted,
  output logic [COUNT_WIDTH-1:0]              count_foreign,
  output logic [COUNT_WIDTH-1:0]              count_batch_dup,
  output logic [COUNT_WIDTH-1:0]              count_window_dup
);

  // Each compare gives a lane vector, one bit per lane of the batch in the first stage, for the
  // entry, column, slack or lane that the batch is compared with.
  logic [LANES-1:0]                  foreign;
  logic [LANES-1:0]                  live;
  logic [LOCAL_WIDTH-1:0]            local_index [LANES];
  logic [LOCAL_WIDTH-1:0]            entry_index [ENTRIES];
  logic [LOCAL_WIDTH-1:0]            stage_index [LANES];
  logic [LANES-1:0]                  batch_dup;
  logic [ENTRIES-1:0]                entry_near;
  logic [ENTRIES-1:0]                entry_safe;
  logic [LANES-1:0]                  entry_match [ENTRIES];
  logic [LANES-1:0][LANES-1:0]       column_hit;
  logic [LANES-1:0]                  window_safe_hit;
  logic [LANES-1:0]                  staged_match [LANES];
  logic [LANES-1:0][LANES-1:0]       staged_bucket;
  logic [LANES-1:0]                  staged_safe_hit;
  logic [2:0]                        rotation;
  logic [LANES-1:0][LANES-1:0]       bucket_hit;
  logic [LANES-1:0]                  ahead_hit [LANES];

  logic                              first_valid;
  logic [LANES-1:0]                  first_lane_valid;
  logic [LANES-1:0]                  first_foreign;
  logic [LANES-1:0]                  first_batch_dup;
  logic [LANES-1:0]                  first_candidate;
  logic [LOCAL_WIDTH-1:0]            first_local [LANES];
  logic [LANES-1:0]                  first_safe;
  logic [LANES-1:0][LANES-1:0]       first_bucket;
  logic [LANES-1:0][LANES-1:0]       first_ahead;

  logic [LANES-1:0]                  keep;
  logic [LANES-1:0]                  window_hit;
  logic [LANES-1:0]                  window_dup;
  logic [LANES-1:0]                  survivor;
  logic [3:0]                        survivor_count;
  logic [LANES-1:0][2:0]             survivor_rank;

  function automatic logic [COUNT_WIDTH-1:0] ones(input logic [LANES-1:0] bits);
    logic [COUNT_WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      total = total + COUNT_WIDTH'(bits[k]);
    end
    return total;
  endfunction

  // Check the partition
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      foreign[k] = lane_valid[k] && (lane_id[k][ID_WIDTH-1:LOCAL_WIDTH] != partition);
    end
    live = lane_valid & ~foreign;
  end

  // Take the local indices
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      local_index[k] = lane_id[k][LOCAL_WIDTH-1:0];
      stage_index[k] = stage_local[k];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_index[e] = entry_local[e];
    end
  end

  // Compare each lane with the lower lanes of its batch
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      batch_dup[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        batch_dup[k] = batch_dup[k] | (live[j] && (local_index[j] == local_index[k]));
      end
    end
    batch_dup = batch_dup & live;
  end

  // Classify the window entries as the batch in the second stage leaves them
  // Slack counts the survivors that an entry can still take before it falls out.
  // Near entries are lost if the batch in the first stage pushes more than their remaining slack.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [5:0] slack;
      slack = {1'b0, entry_slack[e]};
      entry_near[e] = entry_live[e] && (slack >= 6'(stage_count)) && (slack < 6'(stage_count) + 6'd8);
      entry_safe[e] = entry_live[e] && (slack >= 6'(stage_count) + 6'd8);
    end
  end

  // Compare each lane with the window, near entries by column
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < LANES; k++) begin
        entry_match[e][k] = (entry_index[e] == local_index[k]);
      end
    end
    window_safe_hit = '0;
    column_hit = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      window_safe_hit = window_safe_hit | ({LANES{entry_safe[e]}} & entry_match[e]);
      column_hit[e % LANES] = column_hit[e % LANES] | ({LANES{entry_near[e]}} & entry_match[e]);
    end
  end

  // Compare each lane with the survivors that wait in the second stage to be pushed
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        staged_match[j][k] = stage_survivor[j] && (stage_index[j] == local_index[k]);
      end
    end
  end

  // Sort the staged hits by the slack that they will have
  // Their slack starts above the window's depth, so only a window of less than two batches can lose them.
  if (DEPTH >= 2 * LANES) begin : g_deep
    always_comb begin
      staged_safe_hit = '0;
      for (int j = 0; j < LANES; j++) begin
        staged_safe_hit = staged_safe_hit | staged_match[j];
      end
    end

    assign staged_bucket = '0;
  end else begin : g_shallow
    always_comb begin
      staged_safe_hit = '0;
      staged_bucket = '0;
      for (int j = 0; j < LANES; j++) begin
        logic [5:0]       slack;
        logic [LANES-1:0] slot;
        slack = 6'(DEPTH) - 6'(stage_count) + 6'(stage_rank[j]);
        slot = (slack >= 6'(LANES)) ? '0 : (LANES'(1) << slack[2:0]);
        staged_safe_hit = staged_safe_hit | ({LANES{slack >= 6'(LANES)}} & staged_match[j]);
        for (int s = 0; s < LANES; s++) begin
          staged_bucket[s] = staged_bucket[s] | ({LANES{slot[s]}} & staged_match[j]);
        end
      end
    end
  end

  // Turn near-entry columns into slack order
  assign rotation = window_column + stage_count[2:0] - 3'(DEPTH);
  assign bucket_hit = 64'({column_hit, column_hit} >> {rotation, 3'b000}) | staged_bucket;

  // Compare each lane with every lane of the batch in the first stage
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        ahead_hit[j][k] = (first_local[j] == local_index[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      first_lane_valid <= '0;
      first_foreign <= '0;
      first_batch_dup <= '0;
      first_candidate <= '0;
      first_safe <= '0;
      first_bucket <= '0;
      first_ahead <= '0;
    end else begin
      first_valid <= |lane_valid;
      first_lane_valid <= lane_valid;
      first_foreign <= foreign;
      first_batch_dup <= batch_dup;
      first_candidate <= live & ~batch_dup;
      first_safe <= window_safe_hit | staged_safe_hit;
      first_bucket <= bucket_hit;
      for (int j = 0; j < LANES; j++) begin
        first_ahead[j] <= ahead_hit[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      first_local[k] <= local_index[k];
    end
  end

  // Keep the near hits that the batch now in the second stage leaves in the window
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      keep[s] = (4'(s) >= stage_count);
    end
  end

  // Decide window duplicates and survivors
  always_comb begin
    window_hit = first_safe;
    for (int s = 0; s < LANES; s++) begin
      window_hit = window_hit | ({LANES{keep[s]}} & first_bucket[s]) | ({LANES{stage_survivor[s]}} & first_ahead[s]);
    end
    window_dup = first_candidate & {LANES{window_enable}} & window_hit;
    survivor = first_candidate & ~window_dup;
  end

  // Count survivors and rank them in lane order
  always_comb begin
    logic [3:0] running;
    running = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      survivor_rank[k] = running[2:0];
      running = running + 4'(survivor[k]);
    end
    survivor_count = running;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_survivor <= '0;
      stage_count <= 4'd0;
      stage_rank <= '0;
      count_accepted <= '0;
      count_foreign <= '0;
      count_batch_dup <= '0;
      count_window_dup <= '0;
    end else begin
      stage_valid <= first_valid;
      stage_survivor <= survivor;
      stage_count <= survivor_count;
      stage_rank <= survivor_rank;
      count_accepted <= ones(first_lane_valid);
      count_foreign <= ones(first_foreign);
      count_batch_dup <= ones(first_batch_dup);
      count_window_dup <= ones(window_dup);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      stage_local[k] <= first_local[k];
    end
  end

endmodule
