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
  input  logic                                cfg_window_enable,
  input  logic [PARTITION_WIDTH-1:0]          cfg_partition,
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

  logic [LANES-1:0]                  foreign;
  logic [LANES-1:0]                  live;
  logic [LANES-1:0][LOCAL_WIDTH-1:0] local_index;
  logic [LANES-1:0]                  batch_dup;
  logic [ENTRIES-1:0]                entry_near;
  logic [ENTRIES-1:0]                entry_safe;
  logic [LANES-1:0][LANES-1:0]       column_hit;
  logic [LANES-1:0]                  window_safe_hit;
  logic [LANES-1:0][LANES-1:0]       staged_match;
  logic [LANES-1:0][LANES-1:0]       staged_bucket;
  logic [LANES-1:0]                  staged_safe_hit;
  logic [2:0]                        rotation;
  logic [LANES-1:0][LANES-1:0]       bucket_hit;
  logic [LANES-1:0][LANES-1:0]       ahead_hit;

  logic                              first_valid;
  logic [LANES-1:0]                  first_lane_valid;
  logic [LANES-1:0]                  first_foreign;
  logic [LANES-1:0]                  first_batch_dup;
  logic [LANES-1:0]                  first_candidate;
  logic [LANES-1:0][LOCAL_WIDTH-1:0] first_local;
  logic [LANES-1:0]                  first_safe;
  logic [LANES-1:0][LANES-1:0]       first_bucket;
  logic [LANES-1:0][LANES-1:0]       first_ahead;

  logic [LANES-1:0]                  keep;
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

  // Check the partition and take the local index
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      local_index[k] = lane_id[k][LOCAL_WIDTH-1:0];
      foreign[k] = lane_valid[k] && (lane_id[k][ID_WIDTH-1:LOCAL_WIDTH] != cfg_partition);
      live[k] = lane_valid[k] && !foreign[k];
    end
  end

  // Compare each lane with the lower lanes of its batch
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      batch_dup[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (live[j] && (local_index[j] == local_index[k])) begin
          batch_dup[k] = 1'b1;
        end
      end
      batch_dup[k] = batch_dup[k] && live[k];
    end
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
    for (int k = 0; k < LANES; k++) begin
      column_hit[k] = '0;
      window_safe_hit[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_local[e] == local_index[k]) begin
          column_hit[k][e % LANES] = column_hit[k][e % LANES] | entry_near[e];
          window_safe_hit[k] = window_safe_hit[k] | entry_safe[e];
        end
      end
    end
  end

  // Compare each lane with the survivors that wait in the second stage to be pushed
  // Their slack starts above the window's depth, so only a shallow window can lose them.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      staged_bucket[k] = '0;
      staged_safe_hit[k] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        logic [5:0] slack;
        slack = 6'(DEPTH) - 6'(stage_count) + 6'(stage_rank[j]);
        staged_match[k][j] = stage_survivor[j] && (stage_local[j] == local_index[k]);
        if ((DEPTH >= 2 * LANES) || (slack >= 6'(LANES))) begin
          staged_safe_hit[k] = staged_safe_hit[k] | staged_match[k][j];
        end else begin
          staged_bucket[k][slack[2:0]] = staged_bucket[k][slack[2:0]] | staged_match[k][j];
        end
      end
    end
  end

  // Turn near-entry columns into slack order
  assign rotation = window_column + stage_count[2:0] - 3'(DEPTH);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int s = 0; s < LANES; s++) begin
        bucket_hit[k][s] = column_hit[k][3'(3'(s) + rotation)] | staged_bucket[k][s];
      end
    end
  end

  // Compare each lane with every lane of the batch in the first stage
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        ahead_hit[k][j] = (first_local[j] == local_index[k]);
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
      first_ahead <= ahead_hit;
    end
  end

  always_ff @(posedge clk) begin
    first_local <= local_index;
  end

  // Keep the near hits that the batch now in the second stage leaves in the window
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      keep[s] = (4'(s) >= stage_count);
    end
  end

  // Decide window duplicates and survivors
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic window_hit;
      window_hit = first_safe[k] || |(first_bucket[k] & keep) || |(first_ahead[k] & stage_survivor);
      window_dup[k] = first_candidate[k] && cfg_window_enable && window_hit;
      survivor[k] = first_candidate[k] && !window_dup[k];
    end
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
    stage_local <= first_local;
  end

endmodule
