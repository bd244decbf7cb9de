// Control and status registers

module fcu_reg_file
  import fcu_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       file_reset_in,
  input  logic                       access,
  input  logic                       access_write,
  input  logic [7:0]                 access_address,
  input  logic [31:0]                access_write_data,
  output logic [31:0]                read_data,
  input  logic [TILES-1:0]           tile_idle,
  input  logic                       clearing,
  input  logic                       foreign_event,
  input  logic [31:0]                accepted_ids,
  input  logic [31:0]                foreign_ids,
  input  logic [31:0]                batch_duplicates,
  input  logic [31:0]                window_duplicates,
  input  logic [31:0]                bitmap_hits,
  input  logic [31:0]                new_vertices,
  input  logic [31:0]                stall_cycles,
  output logic                       clear_command,
  output logic                       counter_reset,
  output logic                       window_enable,
  output logic [PARTITION_WIDTH-1:0] partition,
  output logic [SEED_WIDTH-1:0]      hash_seed
);

  logic reset;
  logic write;
  logic foreign_seen;
  logic busy;

  always_ff @(posedge clk) begin
    reset <= file_reset_in;
  end

  assign write = access & access_write;

  // Decode the command bits of CONTROL
  assign clear_command = write & (access_address == ADDR_CONTROL) & access_write_data[1];
  assign counter_reset = write & (access_address == ADDR_CONTROL) & access_write_data[2];

  // Write the configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      window_enable <= 1'b1;
      hash_seed <= '0;
      partition <= '0;
    end else if (write) begin
      if (access_address == ADDR_CONTROL) begin
        window_enable <= access_write_data[0];
      end
      if (access_address == ADDR_HASH_SEED) begin
        hash_seed <= access_write_data[SEED_WIDTH-1:0];
      end
      if (access_address == ADDR_PARTITION) begin
        partition <= access_write_data[PARTITION_WIDTH-1:0];
      end
    end
  end

  // Flag a batch in flight in any tile
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= ~(&tile_idle);
    end
  end

  // Hold the foreign flag until written with 1
  // A foreign lane in the same cycle as the clearing write wins.
  always_ff @(posedge clk) begin
    if (reset) begin
      foreign_seen <= 1'b0;
    end else if (foreign_event) begin
      foreign_seen <= 1'b1;
    end else if (write && access_address == ADDR_STATUS && access_write_data[2]) begin
      foreign_seen <= 1'b0;
    end
  end

  // Read
  always_comb begin
    case (access_address)
      ADDR_ID:                read_data = UNIT_ID;
      ADDR_CONTROL:           read_data = {31'd0, window_enable};
      ADDR_STATUS:            read_data = {28'd0, ~clearing, foreign_seen, clearing, busy};
      ADDR_HASH_SEED:         read_data = 32'(hash_seed);
      ADDR_PARTITION:         read_data = 32'(partition);
      ADDR_WINDOW_DEPTH:      read_data = 32'(WINDOW_DEPTH);
      ADDR_ACCEPTED_IDS:      read_data = accepted_ids;
      ADDR_FOREIGN_IDS:       read_data = foreign_ids;
      ADDR_BATCH_DUPLICATES:  read_data = batch_duplicates;
      ADDR_WINDOW_DUPLICATES: read_data = window_duplicates;
      ADDR_BITMAP_HITS:       read_data = bitmap_hits;
      ADDR_NEW_VERTICES:      read_data = new_vertices;
      ADDR_STALL_CYCLES:      read_data = stall_cycles;
      default:                read_data = '0;
    endcase
  end

endmodule
