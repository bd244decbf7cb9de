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

  localparam int LAST_BANK = BANKS_PER_GROUP - 1;

  logic [LAST_BANK-1:0][TILES-1:0]                  upper_stored;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0]            upper;
  logic [TILES-1:0]                                 last_bank_grant;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0][TILES-1:0] ahead;
  logic [TILES-1:0]                                 eligible [BANKS_PER_GROUP];
  logic [TILES-1:0]                                 taken [BANKS_PER_GROUP+1];

  // Tiles above a one-hot grant
  function automatic logic [TILES-1:0] above(input logic [TILES-1:0] tile);
    logic [TILES-1:0] result;
    result[0] = 1'b0;
    for (int j = 1; j < TILES; j++) begin
      result[j] = result[j-1] | tile[j-1];
    end
    return result;
  endfunction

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

  // Keep the round-robin state
  // Every bank but the last stores its upper segment, so its ranking is one
  // gate from the clock. The last bank's grant ends the cycle, so it stores
  // its granted tile one gate behind that grant and ranks from it instead.
  // any_grant comes straight from the eligible set, ahead of the grant.
  for (genvar k = 0; k < LAST_BANK; k++) begin : gen_upper
    always_ff @(posedge clk) begin
      if (reset) begin
        upper_stored[k] <= '0;
      end else if (any_grant[k]) begin
        upper_stored[k] <= above(grant[k]);
      end
    end

    assign upper[k] = upper_stored[k];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_bank_grant <= TILES'(1) << (TILES - 1);
    end else begin
      last_bank_grant <= grant[LAST_BANK] | (last_bank_grant & ~{TILES{any_grant[LAST_BANK]}});
    end
  end

  assign upper[LAST_BANK] = above(last_bank_grant);

endmodule
