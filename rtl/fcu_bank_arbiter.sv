// Round-robin grant of one bank among the tiles

module fcu_bank_arbiter
  import fcu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [TILES-1:0] request,
  output logic [TILES-1:0] grant,
  output logic             any_grant
);

  logic [TILES-1:0]            last_grant;
  logic [TILES-1:0]            upper;
  logic [TILES-1:0][TILES-1:0] ahead;

  // Rank the tiles from the last grant
  // The one-hot last grant is stored rather than the segment above it, so the prefix OR runs at
  // the start of the cycle beside the queues' request logic and not behind the grant. Tile j is
  // ahead of tile i when it is above the last grant and i is not, or when both are on the same
  // side and j is lower.
  always_comb begin
    for (int j = 0; j < TILES; j++) begin
      upper[j] = |(last_grant & ((TILES'(1) << j) - 1'b1));
    end
  end

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      for (int j = 0; j < TILES; j++) begin
        if (j < i) begin
          ahead[i][j] = ~(upper[j] ^ upper[i]);
        end else if (j > i) begin
          ahead[i][j] = upper[j] & ~upper[i];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // Grant the first requesting tile
  for (genvar i = 0; i < TILES; i++) begin : gen_tile
    assign grant[i] = request[i] & ~|(request & ahead[i]);
  end

  assign any_grant = |request;

  // Keep the last grant
  // The reset value puts tile 0 first.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= TILES'(1) << (TILES - 1);
    end else if (any_grant) begin
      last_grant <= grant;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first full reset
  // A random start state can break them in the cycles before the reset arrives. The reset
  // pipeline starts random too and can give a pulse of up to four cycles ahead of the real reset,
  // so the checks wait for eight reset cycles in a row.
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // Check one grant per bank and cycle
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      one_grant: assert ($onehot0(grant));
      grant_follows_request: assert (any_grant == (|grant));
    end
  end
`endif

endmodule
