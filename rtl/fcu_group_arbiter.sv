// Joint grant of the four banks of one group

module fcu_group_arbiter
  import fcu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic [BANKS_PER_GROUP-1:0][TILES-1:0]  request,
  output logic [BANKS_PER_GROUP-1:0][TILES-1:0]  grant,
  output logic [BANKS_PER_GROUP-1:0]             any_grant
);

  // Round-robin state: the tile that each bank granted last, one-hot
  logic [BANKS_PER_GROUP-1:0][TILES-1:0]            last;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0]            upper;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0][TILES-1:0] ahead;
  logic [TILES-1:0]                                 eligible [BANKS_PER_GROUP];
  logic [TILES-1:0]                                 taken [BANKS_PER_GROUP+1];

  // Mark the tiles above the last grant as the upper segment
  always_comb begin
    for (int k = 0; k < BANKS_PER_GROUP; k++) begin
      upper[k][0] = 1'b0;
      for (int j = 1; j < TILES; j++) begin
        upper[k][j] = upper[k][j-1] | last[k][j-1];
      end
    end
  end

  // Rank the tiles of each bank
  // Tile j is ahead of tile i when it is in the upper segment and i is not,
  // or when both are in the same segment and j is lower.
  always_comb begin
    for (int k = 0; k < BANKS_PER_GROUP; k++) begin
      for (int i = 0; i < TILES; i++) begin
        for (int j = 0; j < TILES; j++) begin
          if (j < i) begin
            ahead[k][i][j] = ~(upper[k][j] ^ upper[k][i]);
          end else if (j > i) begin
            ahead[k][i][j] = upper[k][j] & ~upper[k][i];
          end else begin
            ahead[k][i][j] = 1'b0;
          end
        end
      end
    end
  end

  // Grant bank by bank, skipping tiles already granted in this group
  // Each bank takes the first eligible tile in its own order, so the result is
  // a maximal matching: a bank idles only when all its requesters are taken.
  assign taken[0] = '0;

  for (genvar k = 0; k < BANKS_PER_GROUP; k++) begin : gen_bank
    assign eligible[k] = request[k] & ~taken[k];
    for (genvar i = 0; i < TILES; i++) begin : gen_tile
      assign grant[k][i] = eligible[k][i] & ~|(eligible[k] & ahead[k][i]);
    end
    assign any_grant[k] = |eligible[k];
    assign taken[k+1] = taken[k] | grant[k];
  end

  // Remember each bank's granted tile
  // any_grant comes straight from the eligible set, ahead of the grant itself,
  // which keeps this update one gate behind the last bank's grant.
  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS_PER_GROUP; k++) begin
      if (reset) begin
        last[k] <= TILES'(1) << (TILES - 1);
      end else begin
        last[k] <= grant[k] | (last[k] & ~{TILES{any_grant[k]}});
      end
    end
  end

endmodule
