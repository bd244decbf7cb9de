// Spine entry register of one tile's request channels

module fcu_request_link
  import fcu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n_in,
  input  logic [LANES-1:0]                     req_valid,
  input  logic [LANES*BANK_WIDTH-1:0]          req_bank,
  input  logic [LANES*ROW_WIDTH-1:0]           req_row,
  input  logic [LANES*BIT_WIDTH-1:0]           req_bit,
  output logic [LANES-1:0]                     link_valid,
  output logic [LANES-1:0][BANK_WIDTH-1:0]     link_bank,
  output logic [LANES-1:0][ROW_WIDTH-1:0]      link_row,
  output logic [LANES-1:0][BIT_WIDTH-1:0]      link_bit
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~reset_n_in;
  end

  // Register the channels
  // The fields are taken every cycle and not behind a clock gate, because the wire from the
  // tile's request register already takes the whole period and leaves no time for an enable.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= '0;
    end else begin
      link_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      link_bank[l] <= req_bank[BANK_WIDTH*l +: BANK_WIDTH];
      link_row[l] <= req_row[ROW_WIDTH*l +: ROW_WIDTH];
      link_bit[l] <= req_bit[BIT_WIDTH*l +: BIT_WIDTH];
    end
  end

endmodule
