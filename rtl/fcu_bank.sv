// Visited bank controller

module fcu_bank
  import fcu_pkg::*;
#(
  parameter int ENTRY_WIDTH = REQUEST_WIDTH
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic [TILES-1:0]                    grant,
  input  logic                                any_grant,
  output logic [TILES-1:0]                    granted,
  input  logic [TILES-1:0][ENTRY_WIDTH-1:0]   head,
  input  logic                                zero_enable_in,
  input  logic [ROW_WIDTH-1:0]                zero_row,
  output logic                                response_valid,
  output logic [2:0]                          response_tile,
  output logic                                response_new,
  output logic                                busy
);

  logic                   request_valid;
  logic [ENTRY_WIDTH-1:0] selected_entry;
  logic [ROW_WIDTH-1:0]   request_row;
  logic [BIT_WIDTH-1:0]   request_bit;
  logic [2:0]             request_tile;

  logic                   read_clk;
  logic                   read_valid;
  logic [ROW_WIDTH-1:0]   read_row;
  logic [BIT_WIDTH-1:0]   read_bit;
  logic [2:0]             read_tile;
  logic                   read_forward;
  logic [WORD_WIDTH-1:0]  read_word;
  logic [WORD_WIDTH-1:0]  bit_mask;
  logic                   bit_was_set;

  logic                   response_clk;

  logic                   zero_enable;
  logic                   write_enable;
  logic [ROW_WIDTH-1:0]   write_row;
  logic [WORD_WIDTH-1:0]  write_word;
  logic [WORD_WIDTH-1:0]  write_mask;

  // Register the grant as the bank request
  // Only the one-hot grant is registered at the end of the arbitration cycle.
  // The granted entry stays at its queue head until the next edge, so the
  // crossbar runs in the SRAM address cycle, which has room for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      granted <= '0;
      request_valid <= 1'b0;
    end else begin
      granted <= grant;
      request_valid <= any_grant;
    end
  end

  // Select the granted queue head
  always_comb begin
    selected_entry = '0;
    request_tile = '0;
    for (int t = 0; t < TILES; t++) begin
      selected_entry = selected_entry | ({ENTRY_WIDTH{granted[t]}} & head[t]);
      request_tile = request_tile | ({3{granted[t]}} & 3'(t));
    end
  end

  assign request_row = selected_entry[ENTRY_WIDTH-1 -: ROW_WIDTH];
  assign request_bit = selected_entry[BIT_WIDTH-1:0];

  // Advance to bit select and compare with the write in flight
  // The request in the read stage writes its row at the edge where this
  // request's read samples, and the SRAM returns the old word then.
  fcu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row <= request_row;
    read_bit <= request_bit;
    read_tile <= request_tile;
    read_forward <= read_valid & (read_row == request_row) & (read_bit == request_bit);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  // Take the zero sweep at the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      zero_enable <= 1'b0;
    end else begin
      zero_enable <= zero_enable_in;
    end
  end

  // Drive the SRAM
  assign bit_mask = WORD_WIDTH'(1) << read_bit;
  assign write_enable = read_valid | zero_enable;
  assign write_row = zero_enable ? zero_row : read_row;
  assign write_word = zero_enable ? '0 : '1;
  assign write_mask = zero_enable ? '1 : bit_mask;

  fcu_bank_ram u_ram (
    .clk          (clk),
    .read_enable  (request_valid),
    .read_row     (request_row),
    .read_word    (read_word),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_word   (write_word),
    .write_mask   (write_mask)
  );

  // Test the bit
  assign bit_was_set = (|(read_word & bit_mask)) | read_forward;

  fcu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_tile <= read_tile;
    response_new <= ~bit_was_set;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= read_valid;
    end
  end

  assign busy = request_valid | read_valid | response_valid;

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

  // Check that a zero write never meets a set
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      zero_meets_set: assert (!(zero_enable && read_valid));
      zero_meets_read: assert (!(zero_enable && request_valid));
    end
  end
`endif

endmodule
