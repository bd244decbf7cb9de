// Tile request issue

module fcu_tile_issue
  import fcu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic [SLOTS-1:0][LANES-1:0][LOCAL_WIDTH-1:0]  slot_data,
  input  logic [SLOTS-1:0][LANES-1:0]                   slot_open,
  input  logic [SLOTS-1:0][LANES-1:0]                   slot_mark,
  input  logic [SLOT_WIDTH:0]                           write_pointer,
  input  logic [BANKS-1:0]                              credit_return,
  output logic [SLOTS-1:0][LANES-1:0]                   issue_set,
  output logic [GROUPS-1:0]                             req_valid,
  output logic [GROUPS-1:0][1:0]                        req_bank,
  output logic [GROUPS-1:0][ROW_WIDTH-1:0]              req_row,
  output logic [GROUPS-1:0][BIT_WIDTH-1:0]              req_bit,
  output logic [GROUPS-1:0][TAG_WIDTH-1:0]              req_tag
);

  // Slot data holds {local[17:5], bank[4:0]}, and a request carries bits 17 to 3
  localparam int PAYLOAD_WIDTH = LOCAL_WIDTH - 3;

  // Issue window of eight slots from the oldest one that may hold an unissued survivor
  logic [SLOT_WIDTH:0]                              head;
  logic [2:0]                                       start;
  logic [LANES-1:0][1:0]                            column_row;
  logic [LANES-1:0][SLOTS/LANES-1:0]                column_select;
  logic [LANES-1:0][1:0]                            row_next;
  logic [LANES-1:0][SLOTS/LANES-1:0]                select_next;
  logic [LANES-1:0]                                 older_next;
  logic [LANES-1:0][LANES-1:0][LOCAL_WIDTH-1:0]     window_data;
  logic [LANES-1:0][LANES-1:0]                      window_pending;
  logic [LANES-1:0]                                 older_column;
  logic [LANES-1:0][LANES-1:0]                      picked_last;

  logic [BANKS-1:0][1:0]                            credit;
  logic [BANKS-1:0]                                 credit_held;
  logic [BANKS-1:0]                                 credit_free;

  logic [LANES-1:0][LANES-1:0]                      lane_ready_bank;
  logic [GROUPS-1:0][LANES-1:0][LANES-1:0]          candidate;
  logic [GROUPS-1:0][LANES-1:0]                     column_any;
  logic [GROUPS-1:0][LANES-1:0][LANES-1:0]          lane_pick;
  logic [GROUPS-1:0][LANES-1:0][PAYLOAD_WIDTH-1:0]  lane_payload;
  logic [GROUPS-1:0][LANES-1:0][2:0]                lane_code;
  logic [GROUPS-1:0][LANES-1:0]                     column_pick;
  logic [LANES-1:0][LANES-1:0]                      picked;
  logic [GROUPS-1:0][PAYLOAD_WIDTH-1:0]             pick_payload;
  logic [GROUPS-1:0][TAG_WIDTH-1:0]                 pick_tag;

  logic [LANES-1:0]                                 column_pending;
  logic [3:0]                                       head_step;
  logic [SLOT_WIDTH:0]                              head_next;

  assign start = head[2:0];

  // Read the window out of the slots
  // Lanes picked in the last cycle are masked until their issued marks are written.
  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      logic [LANES-1:0] open;
      logic [LANES-1:0] mark;
      window_data[c] = '0;
      open = '0;
      mark = '0;
      for (int r = 0; r < SLOTS / LANES; r++) begin
        if (column_select[c][r]) begin
          window_data[c] = window_data[c] | slot_data[r * LANES + c];
          open = open | slot_open[r * LANES + c];
          mark = mark | slot_mark[r * LANES + c];
        end
      end
      window_pending[c] = open & ~mark & ~picked_last[c];
    end
  end

  // Hold back a credit for the request still in the output register
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_held[b] = req_valid[b % GROUPS] && (req_bank[b % GROUPS] == 2'(b / GROUPS));
      credit_free[b] = (credit[b] == 2'd2) || ((credit[b] == 2'd1) && !credit_held[b]);
    end
  end

  // Find each group's candidates
  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      for (int k = 0; k < LANES; k++) begin
        lane_ready_bank[c][k] = window_pending[c][k] && credit_free[window_data[c][k][4:0]];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < LANES; c++) begin
        for (int k = 0; k < LANES; k++) begin
          candidate[g][c][k] = lane_ready_bank[c][k] && (window_data[c][k][2:0] == 3'(g));
        end
        column_any[g][c] = |candidate[g][c];
      end
    end
  end

  // Take the lowest candidate lane of every column
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < LANES; c++) begin
        logic found;
        found = 1'b0;
        lane_payload[g][c] = '0;
        lane_code[g][c] = '0;
        for (int k = 0; k < LANES; k++) begin
          lane_pick[g][c][k] = candidate[g][c][k] && !found;
          found = found | candidate[g][c][k];
          if (lane_pick[g][c][k]) begin
            lane_payload[g][c] = lane_payload[g][c] | window_data[c][k][LOCAL_WIDTH-1:3];
            lane_code[g][c] = lane_code[g][c] | 3'(k);
          end
        end
      end
    end
  end

  // Take the oldest column with a candidate, going round from the window start
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [LANES-1:0] older;
      logic [LANES-1:0] younger;
      logic             older_found;
      logic             younger_found;
      logic [LANES-1:0] older_pick;
      logic [LANES-1:0] younger_pick;
      older = column_any[g] & older_column;
      younger = column_any[g] & ~older_column;
      older_found = 1'b0;
      younger_found = 1'b0;
      for (int c = 0; c < LANES; c++) begin
        older_pick[c] = older[c] && !older_found;
        older_found = older_found | older[c];
        younger_pick[c] = younger[c] && !younger_found;
        younger_found = younger_found | younger[c];
      end
      column_pick[g] = older_found ? older_pick : younger_pick;
    end
  end

  // Form each group's request
  always_comb begin
    picked = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_payload[g] = '0;
      pick_tag[g] = '0;
      for (int c = 0; c < LANES; c++) begin
        if (column_pick[g][c]) begin
          pick_payload[g] = pick_payload[g] | lane_payload[g][c];
          pick_tag[g] = pick_tag[g] | {column_row[c], 3'(c), lane_code[g][c]};
          picked[c] = picked[c] | lane_pick[g][c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= '0;
      picked_last <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        req_valid[g] <= |column_any[g];
      end
      picked_last <= picked;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      req_row[g] <= pick_payload[g][PAYLOAD_WIDTH-1:PAYLOAD_WIDTH-ROW_WIDTH];
      req_bit[g] <= pick_payload[g][BIT_WIDTH+1:2];
      req_bank[g] <= pick_payload[g][1:0];
      req_tag[g] <= pick_tag[g];
    end
  end

  // Mark the lanes picked in the last cycle as issued
  // A picked slot stays in the window for the next cycle, so its column still maps to it.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      issue_set[s] = column_select[s % LANES][s / LANES] ? picked_last[s % LANES] : '0;
    end
  end

  // Count credits per bank
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= 2'(CREDITS_PER_BANK);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= credit[b] - 2'(credit_held[b]) + 2'(credit_return[b]);
      end
    end
  end

  // Move the window start to the oldest slot with a pending lane
  // The step uses this cycle's flags, so a slot that empties now leaves the window one cycle later.
  always_comb begin
    logic [LANES-1:0] older;
    logic [LANES-1:0] younger;
    logic             found;
    logic [3:0]       step;
    logic [SLOT_WIDTH:0] distance;
    for (int c = 0; c < LANES; c++) begin
      column_pending[c] = |window_pending[c];
    end
    older = column_pending & older_column;
    younger = column_pending & ~older_column;
    found = 1'b0;
    step = 4'd8;
    for (int c = 0; c < LANES; c++) begin
      if (older[c] && !found) begin
        step = 4'(3'(3'(c) - start));
        found = 1'b1;
      end
    end
    for (int c = 0; c < LANES; c++) begin
      if (younger[c] && !found) begin
        step = 4'(3'(3'(c) - start));
        found = 1'b1;
      end
    end
    distance = write_pointer - head;
    head_step = (6'(step) > distance) ? distance[3:0] : step;
    head_next = head + (SLOT_WIDTH + 1)'(head_step);
  end

  // Map each column of the next window to its slot row
  // The map is registered, which keeps the pointer decode out of the issue loop.
  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      older_next[c] = (3'(c) >= head_next[2:0]);
      row_next[c] = head_next[SLOT_WIDTH-1:3] + 2'(!older_next[c]);
      for (int r = 0; r < SLOTS / LANES; r++) begin
        select_next[c][r] = (row_next[c] == 2'(r));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      older_column <= '1;
      column_row <= '0;
      for (int c = 0; c < LANES; c++) begin
        column_select[c] <= 4'b0001;
      end
    end else begin
      head <= head_next;
      older_column <= older_next;
      column_row <= row_next;
      column_select <= select_next;
    end
  end

endmodule
