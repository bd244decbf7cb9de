// Event counters summed over the tiles

module fcu_event_counters
  import fcu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n_in,
  input  logic                              counter_reset,
  input  logic [TILES-1:0][COUNT_WIDTH-1:0] count_accepted,
  input  logic [TILES-1:0][COUNT_WIDTH-1:0] count_foreign,
  input  logic [TILES-1:0][COUNT_WIDTH-1:0] count_batch_dup,
  input  logic [TILES-1:0][COUNT_WIDTH-1:0] count_window_dup,
  input  logic [TILES-1:0][COUNT_WIDTH-1:0] count_hit,
  input  logic [TILES-1:0][COUNT_WIDTH-1:0] count_new,
  input  logic [TILES-1:0]                  count_stall,
  output logic [31:0]                       accepted_ids,
  output logic [31:0]                       foreign_ids,
  output logic [31:0]                       batch_duplicates,
  output logic [31:0]                       window_duplicates,
  output logic [31:0]                       bitmap_hits,
  output logic [31:0]                       new_vertices,
  output logic [31:0]                       stall_cycles,
  output logic                              foreign_event
);

  // Six four-bit fields per tile and one stall bit
  localparam int CLASSES = 6;
  localparam int PAIRS = TILES / 2;
  localparam int QUADS = TILES / 4;
  localparam int PAIR_WIDTH = COUNT_WIDTH + 1;
  localparam int QUAD_WIDTH = COUNT_WIDTH + 2;
  localparam int SUM_WIDTH = COUNT_WIDTH + 3;
  localparam int LOW_WIDTH = 8;

  logic                                             reset;
  logic                                             clear;
  logic [CLASSES-1:0][TILES-1:0][COUNT_WIDTH-1:0]   tile_count;
  logic [TILES-1:0]                                 tile_stall;
  logic [CLASSES-1:0][PAIRS-1:0][PAIR_WIDTH-1:0]    pair_sum;
  logic [PAIRS-1:0][1:0]                            pair_stall;
  logic [CLASSES-1:0][QUADS-1:0][QUAD_WIDTH-1:0]    quad_sum;
  logic [QUADS-1:0][2:0]                            quad_stall;
  logic [CLASSES-1:0][SUM_WIDTH-1:0]                unit_sum;
  logic [3:0]                                       unit_stall;
  logic [CLASSES:0][LOW_WIDTH:0]                    low_sum;
  logic [CLASSES:0][LOW_WIDTH-1:0]                  total_low;
  logic [CLASSES:0][31-LOW_WIDTH:0]                 total_high;
  logic [CLASSES:0][31-LOW_WIDTH:0]                 high_step;

  always_ff @(posedge clk) begin
    reset <= ~reset_n_in;
  end

  // Register the counter reset
  // It clears the counts still in the adder tree together with the counters, so an event that the
  // tiles report before the write lands nowhere, and every later one is counted.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear <= 1'b0;
    end else begin
      clear <= counter_reset;
    end
  end

  // Register the tiles' counts
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      tile_count <= '0;
      tile_stall <= '0;
    end else begin
      tile_count <= {count_new, count_hit, count_window_dup, count_batch_dup, count_foreign, count_accepted};
      tile_stall <= count_stall;
    end
  end

  // Sum neighbouring tiles in pairs, then in fours, then the unit
  // Each level adds two numbers only, so the tree keeps pace with the spread of the tiles.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      pair_sum <= '0;
      pair_stall <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int p = 0; p < PAIRS; p++) begin
          pair_sum[c][p] <= PAIR_WIDTH'(tile_count[c][2*p]) + PAIR_WIDTH'(tile_count[c][2*p+1]);
        end
      end
      for (int p = 0; p < PAIRS; p++) begin
        pair_stall[p] <= 2'(tile_stall[2*p]) + 2'(tile_stall[2*p+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      quad_sum <= '0;
      quad_stall <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int q = 0; q < QUADS; q++) begin
          quad_sum[c][q] <= QUAD_WIDTH'(pair_sum[c][2*q]) + QUAD_WIDTH'(pair_sum[c][2*q+1]);
        end
      end
      for (int q = 0; q < QUADS; q++) begin
        quad_stall[q] <= 3'(pair_stall[2*q]) + 3'(pair_stall[2*q+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      unit_sum <= '0;
      unit_stall <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        unit_sum[c] <= SUM_WIDTH'(quad_sum[c][0]) + SUM_WIDTH'(quad_sum[c][1]);
      end
      unit_stall <= 4'(quad_stall[0]) + 4'(quad_stall[1]);
    end
  end

  // Accumulate
  // The low eight bits take the sum, and the upper bits step by one on their carry. A sum is at
  // most 64, so carries come at least two cycles apart, and the stepped upper bits are prepared from
  // the register a cycle ahead. The loop is then an 8-bit add and a select.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      low_sum[c] = (LOW_WIDTH + 1)'(total_low[c]) + (LOW_WIDTH + 1)'(unit_sum[c]);
    end
    low_sum[CLASSES] = (LOW_WIDTH + 1)'(total_low[CLASSES]) + (LOW_WIDTH + 1)'(unit_stall);
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      total_low <= '0;
      total_high <= '0;
    end else begin
      for (int c = 0; c <= CLASSES; c++) begin
        total_low[c] <= low_sum[c][LOW_WIDTH-1:0];
        if (low_sum[c][LOW_WIDTH]) begin
          total_high[c] <= high_step[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c <= CLASSES; c++) begin
      high_step[c] <= total_high[c] + 1'b1;
    end
  end

  assign accepted_ids = {total_high[0], total_low[0]};
  assign foreign_ids = {total_high[1], total_low[1]};
  assign batch_duplicates = {total_high[2], total_low[2]};
  assign window_duplicates = {total_high[3], total_low[3]};
  assign bitmap_hits = {total_high[4], total_low[4]};
  assign new_vertices = {total_high[5], total_low[5]};
  assign stall_cycles = {total_high[CLASSES], total_low[CLASSES]};

  // Flag foreign lanes for the sticky status bit
  // The flag has a register of its own, because a counter reset must not drop it.
  always_ff @(posedge clk) begin
    if (reset) begin
      foreign_event <= 1'b0;
    end else begin
      foreign_event <= |count_foreign;
    end
  end

endmodule
