// Tile answer queues

module fcu_tile_response
  import fcu_pkg::*;
#(
  parameter int FILL_WIDTH = $clog2(ANSWER_DEPTH + 1)
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic [BANKS-1:0]                    rsp_valid,
  input  logic [BANKS-1:0]                    rsp_new,
  input  logic                                retire,
  input  logic [BANKS-1:0][3:0]               retire_count,
  output logic [BANKS-1:0][LANES-1:0]         queue_front,
  output logic [BANKS-1:0][FILL_WIDTH-1:0]    fill_hold
);

  // Each bank's queue holds the new flags of its answers, oldest at entry 0, with every entry at
  // or above the fill cleared. Answers of one bank come back in issue order, which is slot and
  // lane order, so the oldest slot's survivors in a bank take its first entries, and the oldest
  // slot reads its flags from the first eight.
  logic [BANKS-1:0]                    response_valid;
  logic [BANKS-1:0]                    response_new;
  logic [BANKS-1:0][ANSWER_DEPTH-1:0]  queue;
  logic [BANKS-1:0][FILL_WIDTH-1:0]    fill;
  logic [BANKS-1:0][ANSWER_DEPTH-1:0]  hold_next;
  logic [BANKS-1:0][ANSWER_DEPTH-1:0]  popped_next;
  logic [BANKS-1:0][FILL_WIDTH-1:0]    popped_fill;
  logic [BANKS-1:0]                    queue_clk;

  // Register the responses at the tile edge
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= '0;
      response_new <= '0;
    end else begin
      response_valid <= rsp_valid;
      response_new <= rsp_new;
    end
  end

  // Append this cycle's answer to the queue as it stands and as the retiring slot leaves it
  // Both are prepared from registers, so a retire only picks one of them.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ANSWER_DEPTH-1:0] pushed;
      pushed = {{ANSWER_DEPTH - 1{1'b0}}, response_valid[b] & response_new[b]};
      hold_next[b] = queue[b] | (pushed << fill[b]);
      popped_fill[b] = fill[b] - FILL_WIDTH'(retire_count[b]);
      popped_next[b] = (queue[b] >> retire_count[b]) | (pushed << popped_fill[b]);
      fill_hold[b] = fill[b] + FILL_WIDTH'(response_valid[b]);
      queue_front[b] = queue[b][LANES-1:0];
    end
  end

  // Update each bank's queue when it takes an answer or gives some up
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fcu_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (response_valid[b] | (retire & (retire_count[b] != '0)) | reset),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[b])
    );

    logic [ANSWER_DEPTH-1:0] flags;
    logic [FILL_WIDTH-1:0]   count;

    always_ff @(posedge queue_clk[b]) begin
      if (reset) begin
        flags <= '0;
        count <= '0;
      end else if (retire) begin
        flags <= popped_next[b];
        count <= popped_fill[b] + FILL_WIDTH'(response_valid[b]);
      end else begin
        flags <= hold_next[b];
        count <= fill_hold[b];
      end
    end

    assign queue[b] = flags;
    assign fill[b] = count;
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

  // Check that no queue overflows or gives up answers it does not hold
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      for (int b = 0; b < BANKS; b++) begin
        answer_overflow: assert (!(response_valid[b] && (fill[b] == FILL_WIDTH'(ANSWER_DEPTH))));
        answer_underflow: assert (!(retire && (FILL_WIDTH'(retire_count[b]) > fill[b])));
      end
    end
  end
`endif

endmodule
