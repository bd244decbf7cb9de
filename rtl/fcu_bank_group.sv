// Queues, arbiters and banks of one bank group

module fcu_bank_group
  import fcu_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                                              clk,
  input  logic                                              reset_n_in,
  input  logic                                              scan_en,
  input  logic [TILES-1:0][LANES-1:0]                       request_valid,
  input  logic [TILES-1:0][LANES-1:0][BANK_WIDTH-1:0]       request_bank,
  input  logic [TILES-1:0][LANES-1:0][ROW_WIDTH-1:0]        request_row,
  input  logic [TILES-1:0][LANES-1:0][BIT_WIDTH-1:0]        request_bit,
  output logic [TILES-1:0][BANKS_PER_GROUP-1:0]             credit,
  output logic [TILES-1:0][BANKS_PER_GROUP-1:0]             response_valid,
  output logic [TILES-1:0][BANKS_PER_GROUP-1:0]             response_new,
  input  logic                                              zero_enable_in,
  input  logic [ROW_WIDTH-1:0]                              zero_row_in,
  output logic                                              idle
);

  logic                                                     reset;
  logic [ROW_WIDTH-1:0]                                     zero_row;

  logic [BANKS_PER_GROUP-1:0][TILES-1:0][LANES-1:0]         match;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0]                    queue_write;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0][REQUEST_WIDTH-1:0] queue_entry;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0]                    queue_not_empty;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0]                    queue_waiting;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0][REQUEST_WIDTH-1:0] queue_head;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0]                    grant;
  logic [BANKS_PER_GROUP-1:0]                               any_grant;
  logic [BANKS_PER_GROUP-1:0][TILES-1:0]                    granted;

  logic [BANKS_PER_GROUP-1:0]                               bank_valid;
  logic [BANKS_PER_GROUP-1:0][2:0]                          bank_tile;
  logic [BANKS_PER_GROUP-1:0]                               bank_new;
  logic [BANKS_PER_GROUP-1:0]                               bank_busy;

  // Take the reset and the zero row at the group's entry
  // Each bank registers the zero enable itself, because it drives the write data, mask and row
  // of its SRAM, and one register for the group would fan out to four SRAMs.
  always_ff @(posedge clk) begin
    reset <= ~reset_n_in;
  end

  always_ff @(posedge clk) begin
    zero_row <= zero_row_in;
  end

  for (genvar k = 0; k < BANKS_PER_GROUP; k++) begin : gen_bank
    localparam logic [BANK_WIDTH-1:0] BANK = BANK_WIDTH'(k * GROUPS + GROUP);

    // Select each tile's channel that carries this bank
    for (genvar t = 0; t < TILES; t++) begin : gen_queue
      always_comb begin
        queue_entry[k][t] = '0;
        for (int l = 0; l < LANES; l++) begin
          match[k][t][l] = request_valid[t][l] & (request_bank[t][l] == BANK);
          queue_entry[k][t] = queue_entry[k][t]
                              | ({REQUEST_WIDTH{match[k][t][l]}} & {request_row[t][l], request_bit[t][l]});
        end
      end

      assign queue_write[k][t] = |match[k][t];

      fcu_bank_queue u_queue (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .write       (queue_write[k][t]),
        .write_entry (queue_entry[k][t]),
        .pop         (granted[k][t]),
        .not_empty   (queue_not_empty[k][t]),
        .waiting     (queue_waiting[k][t]),
        .head        (queue_head[k][t])
      );
    end

    // Grant one tile
    fcu_bank_arbiter u_arbiter (
      .clk       (clk),
      .reset     (reset),
      .request   (queue_waiting[k]),
      .grant     (grant[k]),
      .any_grant (any_grant[k])
    );

    // Run the bank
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
      .response_new   (bank_new[k]),
      .busy           (bank_busy[k])
    );

    for (genvar t = 0; t < TILES; t++) begin : gen_return
      // Return a credit for each entry that leaves
      // The credit is registered from the pop, so a request on the tile's port in cycle E
      // frees its credit for a new request on the port in E+6 (link E+1, queue E+2, pop E+3,
      // this register E+4, tile entry E+5). Six credits therefore cover the loop.
      always_ff @(posedge clk) begin
        if (reset) begin
          credit[t][k] <= 1'b0;
        end else begin
          credit[t][k] <= granted[k][t];
        end
      end

      // Route the response to its tile
      always_ff @(posedge clk) begin
        if (reset) begin
          response_valid[t][k] <= 1'b0;
        end else begin
          response_valid[t][k] <= bank_valid[k] & (bank_tile[k] == 3'(t));
        end
      end

      always_ff @(posedge clk) begin
        response_new[t][k] <= bank_valid[k] & (bank_tile[k] == 3'(t)) & bank_new[k];
      end
    end
  end

  // Report an empty group to the sequencer
  // A request in any tile's link register is seen here as a queue write, so the eight groups
  // together also cover the link registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~(|queue_write) & ~(|queue_not_empty) & ~(|bank_busy) & ~(|response_valid) & ~(|credit);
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

  // Check one request per bank and tile at the select
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      for (int k = 0; k < BANKS_PER_GROUP; k++) begin
        for (int t = 0; t < TILES; t++) begin
          one_request_per_bank: assert ($onehot0(match[k][t]));
        end
      end
    end
  end
`endif

endmodule
