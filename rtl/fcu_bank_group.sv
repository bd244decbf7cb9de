// Queues, arbiter and banks of one bank group

module fcu_bank_group
  import fcu_pkg::*;
#(
  parameter int ENTRY_WIDTH = ROW_WIDTH + BIT_WIDTH + TAG_WIDTH
) (
  input  logic                                        clk,
  input  logic                                        reset_n_in,
  input  logic                                        scan_en,
  input  logic [TILES-1:0]                            request_valid,
  input  logic [TILES-1:0][1:0]                       request_bank,
  input  logic [TILES-1:0][ROW_WIDTH-1:0]             request_row,
  input  logic [TILES-1:0][BIT_WIDTH-1:0]             request_bit,
  input  logic [TILES-1:0][TAG_WIDTH-1:0]             request_tag,
  output logic [TILES-1:0][BANKS_PER_GROUP-1:0]       credit,
  output logic [TILES-1:0]                            response_valid,
  output logic [TILES-1:0][TAG_WIDTH-1:0]             response_tag,
  output logic [TILES-1:0]                            response_new,
  input  logic                                        zero_enable_in,
  input  logic [ROW_WIDTH-1:0]                        zero_row_in,
  output logic                                        idle
);

  logic                                               reset;
  logic [ROW_WIDTH-1:0]                               zero_row;

  logic [BANKS_PER_GROUP-1:0][TILES-1:0]              queue_not_empty;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0]              queue_waiting;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0]              granted;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0][ENTRY_WIDTH-1:0] queue_head;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0]              grant;
  logic [BANKS_PER_GROUP-1:0]                         any_grant;

  logic [BANKS_PER_GROUP-1:0]                         bank_valid;
  logic [BANKS_PER_GROUP-1:0][2:0]                    bank_tile;
  logic [BANKS_PER_GROUP-1:0][TAG_WIDTH-1:0]          bank_tag;
  logic [BANKS_PER_GROUP-1:0]                         bank_new;
  logic [BANKS_PER_GROUP-1:0]                         bank_busy;

  logic [TILES-1:0]                                   return_valid;
  logic [TILES-1:0][TAG_WIDTH-1:0]                    return_tag;
  logic [TILES-1:0]                                   return_new;
  logic                                               return_clk;

  // Take the reset and the zero row at the group's entry
  // Each bank registers the zero enable itself, because it drives the write data, mask and row
  // of its SRAM, and one register for the group would fan out to four SRAMs.
  always_ff @(posedge clk) begin
    reset <= ~reset_n_in;
  end

  always_ff @(posedge clk) begin
    zero_row <= zero_row_in;
  end

  // Queue each tile's requests by bank
  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    for (genvar k = 0; k < BANKS_PER_GROUP; k++) begin : gen_queue
      fcu_bank_queue u_queue (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .write       (request_valid[t] & (request_bank[t] == 2'(k))),
        .write_entry ({request_row[t], request_bit[t], request_tag[t]}),
        .pop         (granted[k][t]),
        .not_empty   (queue_not_empty[k][t]),
        .waiting     (queue_waiting[k][t]),
        .head        (queue_head[k][t])
      );
    end
  end

  // Grant the banks jointly
  fcu_group_arbiter u_arbiter (
    .clk       (clk),
    .reset     (reset),
    .request   (queue_waiting),
    .grant     (grant),
    .any_grant (any_grant)
  );

  // Return a credit for each granted entry
  // The bank's grant register is the credit, so it reaches the tile in the
  // cycle before the entry leaves.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int k = 0; k < BANKS_PER_GROUP; k++) begin
        credit[t][k] = granted[k][t];
      end
    end
  end

  // Run the banks
  for (genvar k = 0; k < BANKS_PER_GROUP; k++) begin : gen_bank
    fcu_bank u_bank (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .grant          (grant[k]),
      .any_grant      (any_grant[k]),
      .granted        (granted[k]),
      .head           (queue_head[k]),
      .zero_enable_in (zero_enable_in),
      .zero_row       (zero_row),
      .response_valid (bank_valid[k]),
      .response_tile  (bank_tile[k]),
      .response_tag   (bank_tag[k]),
      .response_new   (bank_new[k]),
      .busy           (bank_busy[k])
    );
  end

  // Route each response back to its tile
  // The joint grant gives a tile at most one bank of the group per cycle, and
  // every bank has the same latency, so at most one response meets a tile.
  always_comb begin
    return_valid = '0;
    return_tag = '0;
    return_new = '0;
    for (int t = 0; t < TILES; t++) begin
      for (int k = 0; k < BANKS_PER_GROUP; k++) begin
        if (bank_valid[k] && bank_tile[k] == 3'(t)) begin
          return_valid[t] = 1'b1;
          return_tag[t] = return_tag[t] | bank_tag[k];
          return_new[t] = return_new[t] | bank_new[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= '0;
    end else begin
      response_valid <= return_valid;
    end
  end

  fcu_clock_gate u_return_gate (
    .clk         (clk),
    .enable      ((|bank_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    response_tag <= return_tag;
    response_new <= return_new;
  end

  // Report an empty group to the sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~(|queue_not_empty) & ~(|bank_busy) & ~(|response_valid);
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset
  // A random start state can break them in the cycles before the reset arrives.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check one response per tile and cycle
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      for (int k = 0; k < BANKS_PER_GROUP; k++) begin
        for (int m = k + 1; m < BANKS_PER_GROUP; m++) begin
          assert (!(bank_valid[k] && bank_valid[m] && bank_tile[k] == bank_tile[m]));
        end
      end
    end
  end
`endif

endmodule
