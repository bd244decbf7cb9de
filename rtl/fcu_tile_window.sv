// Tile recent-survivor window

module fcu_tile_window
  import fcu_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int ENTRIES = 32
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                clear,
  input  logic [LANES-1:0]                    push_survivor,
  input  logic [LANES-1:0][LOCAL_WIDTH-1:0]   push_local,
  input  logic [3:0]                          push_count,
  input  logic [LANES-1:0][2:0]               push_rank,
  output logic [ENTRIES-1:0][LOCAL_WIDTH-1:0] entry_local,
  output logic [ENTRIES-1:0]                  entry_live,
  output logic [ENTRIES-1:0][4:0]             entry_slack,
  output logic [5:0]                          write_pointer
);

  // Saturate slack at two batches, the furthest that a compare looks back
  localparam int SLACK_LIMIT = 2 * LANES;

  logic [LANES-1:0][LANES-1:0]       push_column;
  logic [LANES-1:0][LOCAL_WIDTH-1:0] column_local;
  logic [ENTRIES-1:0]                write_enable;
  logic [ENTRIES-1:0]                filled;
  logic [ENTRIES-1:0]                filled_next;
  logic [5:0]                        pointer_next;
  logic [ENTRIES-1:0]                live_next;
  logic [ENTRIES-1:0][4:0]           slack_next;
  logic [ENTRIES-1:0]                entry_clk;

  // Steer each survivor to the column it lands in
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      push_column[j] = push_survivor[j] ? (LANES'(1) << 3'(write_pointer[2:0] + push_rank[j])) : '0;
    end
    for (int c = 0; c < LANES; c++) begin
      column_local[c] = '0;
      for (int j = 0; j < LANES; j++) begin
        column_local[c] = column_local[c] | ({LOCAL_WIDTH{push_column[j][c]}} & push_local[j]);
      end
    end
  end

  // Select the entries that the push overwrites
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [6:0] offset;
      offset = 7'(e + ENTRIES) - 7'(write_pointer);
      if (offset >= 7'(ENTRIES)) begin
        offset = offset - 7'(ENTRIES);
      end
      write_enable[e] = (offset < 7'(push_count));
    end
  end

  // Advance the write pointer
  always_comb begin
    logic [6:0] sum;
    sum = 7'(write_pointer) + 7'(push_count);
    if (sum >= 7'(ENTRIES)) begin
      sum = sum - 7'(ENTRIES);
    end
    pointer_next = clear ? 6'd0 : sum[5:0];
    filled_next = clear ? '0 : (filled | write_enable);
  end

  // Derive each entry's slack from its age after this edge
  // Slack is the number of further survivors that the entry can take before it falls out.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [6:0] age;
      logic [6:0] slack;
      age = 7'(pointer_next) + 7'(ENTRIES - 1 - e);
      if (age >= 7'(ENTRIES)) begin
        age = age - 7'(ENTRIES);
      end
      slack = 7'(DEPTH - 1) - age;
      live_next[e] = filled_next[e] && (age < 7'(DEPTH));
      slack_next[e] = (slack > 7'(SLACK_LIMIT)) ? 5'(SLACK_LIMIT) : slack[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 6'd0;
      filled <= '0;
      entry_live <= '0;
      entry_slack <= '0;
    end else begin
      write_pointer <= pointer_next;
      filled <= filled_next;
      entry_live <= live_next;
      entry_slack <= slack_next;
    end
  end

  // Store entries behind their own clock gates
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    fcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[e] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [LOCAL_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= column_local[e % LANES];
    end

    assign entry_local[e] = stored;
  end

endmodule
