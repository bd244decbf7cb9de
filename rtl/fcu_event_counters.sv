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
  localparam int HALF_WIDTH = COUNT_WIDTH + 2;
  localparam int SUM_WIDTH = COUNT_WIDTH + 3;

  logic                                             reset;
  logic [CLASSES-1:0][TILES-1:0][COUNT_WIDTH-1:0]   tile_count;
  logic [TILES-1:0]                                 tile_stall;
  logic [CLASSES-1:0][1:0][HALF_WIDTH-1:0]          half_sum;
  logic [1:0][2:0]                                  half_stall;
  logic [CLASSES-1:0][SUM_WIDTH-1:0]                unit_sum;
  logic [3:0]                                       unit_stall;
  logic [CLASSES:0][31:0]                           total;

  always_ff @(posedge clk) begin
    reset <= ~reset_n_in;
  end

  // Register the tiles' counts
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_count <= '0;
      tile_stall <= '0;
    end else begin
      tile_count <= {count_new, count_hit, count_window_dup, count_batch_dup, count_foreign, count_accepted};
      tile_stall <= count_stall;
    end
  end

  // Sum each half of the unit
  always_ff @(posedge clk) begin
    if (reset) begin
      half_sum <= '0;
      half_stall <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int h = 0; h < 2; h++) begin
          half_sum[c][h] <= HALF_WIDTH'(tile_count[c][4*h]) + HALF_WIDTH'(tile_count[c][4*h+1])
                          + HALF_WIDTH'(tile_count[c][4*h+2]) + HALF_WIDTH'(tile_count[c][4*h+3]);
        end
      end
      for (int h = 0; h < 2; h++) begin
        half_stall[h] <= 3'(tile_stall[4*h]) + 3'(tile_stall[4*h+1]) + 3'(tile_stall[4*h+2]) + 3'(tile_stall[4*h+3]);
      end
    end
  end

  // Sum the halves
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_sum <= '0;
      unit_stall <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        unit_sum[c] <= SUM_WIDTH'(half_sum[c][0]) + SUM_WIDTH'(half_sum[c][1]);
      end
      unit_stall <= 4'(half_stall[0]) + 4'(half_stall[1]);
    end
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (reset || counter_reset) begin
      total <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        total[c] <= total[c] + 32'(unit_sum[c]);
      end
      total[CLASSES] <= total[CLASSES] + 32'(unit_stall);
    end
  end

  assign accepted_ids = total[0];
  assign foreign_ids = total[1];
  assign batch_duplicates = total[2];
  assign window_duplicates = total[3];
  assign bitmap_hits = total[4];
  assign new_vertices = total[5];
  assign stall_cycles = total[CLASSES];

  // Flag foreign lanes for the sticky status bit
  assign foreign_event = |tile_count[1];

endmodule
