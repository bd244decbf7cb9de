// Bitmap clear sequencer

module fcu_sequencer
  import fcu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n_in,
  input  logic                       clear_command,
  input  logic [TILES-1:0]           tile_idle,
  input  logic [GROUPS-1:0]          group_idle,
  input  logic                       window_enable,
  input  logic [PARTITION_WIDTH-1:0] partition,
  input  logic [SEED_WIDTH-1:0]      hash_seed,
  output logic                       lane_stop,
  output logic                       tile_clear,
  output logic                       cfg_window_enable,
  output logic [PARTITION_WIDTH-1:0] cfg_partition,
  output logic [SEED_WIDTH-1:0]      cfg_hash_seed,
  output logic                       zero_enable,
  output logic [ROW_WIDTH-1:0]       zero_row,
  output logic                       clearing
);

  // Cycles from raising lane_stop until tile_idle covers every batch that the
  // tiles could still accept: the tile's lane_ready register, its idle flag and
  // the two idle registers here.
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [2:0] {
    OPEN,
    SETTLE,
    DRAIN,
    ZERO,
    LOAD
  } state_t;

  logic                 reset;
  state_t               state;
  logic [2:0]           settle_count;
  logic [TILES-1:0]     tile_idle_seen;
  logic                 all_idle;

  always_ff @(posedge clk) begin
    reset <= ~reset_n_in;
  end

  // Collect the idle flags
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_idle_seen <= '0;
      all_idle <= 1'b0;
    end else begin
      tile_idle_seen <= tile_idle;
      all_idle <= (&tile_idle_seen) & (&group_idle);
    end
  end

  // Step through stop, drain, zero and reload
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SETTLE;
      settle_count <= '0;
      lane_stop <= 1'b1;
      tile_clear <= 1'b0;
      zero_enable <= 1'b0;
      zero_row <= '0;
    end else begin
      case (state)
        OPEN: begin
          if (clear_command) begin
            state <= SETTLE;
            settle_count <= '0;
            lane_stop <= 1'b1;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (all_idle) begin
            state <= ZERO;
            zero_enable <= 1'b1;
            zero_row <= '0;
          end
        end
        ZERO: begin
          zero_row <= zero_row + 7'd1;
          if (&zero_row) begin
            state <= LOAD;
            zero_enable <= 1'b0;
            tile_clear <= 1'b1;
          end
        end
        LOAD: begin
          state <= OPEN;
          tile_clear <= 1'b0;
          lane_stop <= 1'b0;
        end
        default: begin
          state <= SETTLE;
          settle_count <= '0;
          lane_stop <= 1'b1;
        end
      endcase
    end
  end

  // Load the working configuration with the tile clear
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_window_enable <= 1'b1;
      cfg_partition <= '0;
      cfg_hash_seed <= '0;
    end else if (state == ZERO && (&zero_row)) begin
      cfg_window_enable <= window_enable;
      cfg_partition <= partition;
      cfg_hash_seed <= hash_seed;
    end
  end

  assign clearing = lane_stop;

endmodule
