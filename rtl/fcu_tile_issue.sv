// Tile request issue

module fcu_tile_issue
  import fcu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic [SLOTS-1:0][LOCAL_WIDTH-1:0][LANES-1:0]  slot_planes,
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
  localparam int ROWS_OF_SLOTS = SLOTS / LANES;
  localparam int WINDOW_LANES = LANES * LANES;

  // Window vectors hold one bit per window lane, lane k of column c at bit 8k + c.
  // Slot vectors hold lane k of slot s at bit 8s + k, so a row of slots reads as column-major.

  // Issue window of eight slots from the oldest one that may hold an unissued survivor
  logic [SLOT_WIDTH:0]                                  head;
  logic [2:0]                                           start;
  logic [1:0][LANES-1:0]                                row_bits;
  logic [ROWS_OF_SLOTS-1:0][LANES-1:0]                  row_select;
  logic [ROWS_OF_SLOTS-1:0][LANES-1:0]                  bank_select;
  logic [LANES-1:0][1:0]                                row_next;
  logic [ROWS_OF_SLOTS-1:0][LANES-1:0]                  select_next;
  logic [LANES-1:0]                                     older_next;
  logic [LANES-1:0]                                     older_column;
  logic [WINDOW_LANES-1:0]                              row_mask [ROWS_OF_SLOTS];
  logic [WINDOW_LANES-1:0]                              bank_mask [ROWS_OF_SLOTS];
  logic [LOCAL_WIDTH-1:0][LANES-1:0]                   column_data [LANES];
  logic [WINDOW_LANES-1:0]                              window_bits [LOCAL_WIDTH];
  logic [WINDOW_LANES-1:0]                              window_open;
  logic [WINDOW_LANES-1:0]                              window_mark;
  logic [WINDOW_LANES-1:0]                              window_pending;
  logic [WINDOW_LANES-1:0]                              picked_last;

  logic [BANKS-1:0]                                     credit_low;
  logic [BANKS-1:0]                                     credit_high;
  logic [GROUPS-1:0]                                    held_valid;
  logic [1:0][GROUPS-1:0]                               held_bank;
  logic [BANKS-1:0]                                     credit_held;
  logic [BANKS-1:0]                                     credit_free;

  logic [WINDOW_LANES-1:0]                              candidate [GROUPS];
  logic [WINDOW_LANES-1:0]                              lane_pick [GROUPS];
  logic [LANES-1:0]                                     column_any [GROUPS];
  logic [LANES-1:0]                                     column_pick [GROUPS];
  logic [WINDOW_LANES-1:0]                              picked;
  logic [PAYLOAD_WIDTH-1:0]                             pick_payload [GROUPS];
  logic [TAG_WIDTH-1:0]                                 pick_tag [GROUPS];

  logic [LANES-1:0]                                     column_pending;
  logic [SLOT_WIDTH:0]                                  head_next;

  // Lowest set bit of a column vector
  function automatic logic [LANES-1:0] first_one(input logic [LANES-1:0] bits);
    return bits & (~bits + LANES'(1));
  endfunction

  // Binary position of a one-hot vector of eight
  function automatic logic [2:0] encode(input logic [LANES-1:0] one_hot);
    return {|(one_hot & 8'hF0), |(one_hot & 8'hCC), |(one_hot & 8'hAA)};
  endfunction

  // Any lane of each column
  function automatic logic [LANES-1:0] columns(input logic [WINDOW_LANES-1:0] lanes);
    return lanes[7:0] | lanes[15:8] | lanes[23:16] | lanes[31:24]
           | lanes[39:32] | lanes[47:40] | lanes[55:48] | lanes[63:56];
  endfunction

  // Spread a column vector over all lanes of each column, column-major
  function automatic logic [WINDOW_LANES-1:0] spread(input logic [LANES-1:0] column);
    return {{8{column[7]}}, {8{column[6]}}, {8{column[5]}}, {8{column[4]}},
            {8{column[3]}}, {8{column[2]}}, {8{column[1]}}, {8{column[0]}}};
  endfunction

  // Swap bit 8i + j with bit 8j + i, which turns column-major vectors to lane-major ones and back
  function automatic logic [WINDOW_LANES-1:0] transpose(input logic [WINDOW_LANES-1:0] bits);
    logic [WINDOW_LANES-1:0] step;
    step = (bits & 64'hAA55_AA55_AA55_AA55) | ((bits & 64'h00AA_00AA_00AA_00AA) << 7)
           | ((bits >> 7) & 64'h00AA_00AA_00AA_00AA);
    step = (step & 64'hCCCC_3333_CCCC_3333) | ((step & 64'h0000_CCCC_0000_CCCC) << 14)
           | ((step >> 14) & 64'h0000_CCCC_0000_CCCC);
    step = (step & 64'hF0F0_F0F0_0F0F_0F0F) | ((step & 64'h0000_0000_F0F0_F0F0) << 28)
           | ((step >> 28) & 64'h0000_0000_F0F0_F0F0);
    return step;
  endfunction

  assign start = head[2:0];

  // Read the window out of the slots
  // Lanes picked in the last cycle are masked until their issued marks are written.
  always_comb begin
    logic [WINDOW_LANES-1:0] open;
    logic [WINDOW_LANES-1:0] mark;
    for (int r = 0; r < ROWS_OF_SLOTS; r++) begin
      row_mask[r] = spread(row_select[r]);
      bank_mask[r] = spread(bank_select[r]);
    end
    open = '0;
    mark = '0;
    for (int r = 0; r < ROWS_OF_SLOTS; r++) begin
      open = open | (bank_mask[r] & slot_open[r * LANES +: LANES]);
      mark = mark | (bank_mask[r] & slot_mark[r * LANES +: LANES]);
    end
    window_open = transpose(open);
    window_mark = transpose(mark);
    window_pending = window_open & ~window_mark & ~picked_last;
  end

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      logic [4:0][LANES-1:0]             bank;
      logic [LOCAL_WIDTH-6:0][LANES-1:0] rest;
      bank = '0;
      rest = '0;
      for (int r = 0; r < ROWS_OF_SLOTS; r++) begin
        bank = bank | ({5 * LANES{bank_select[r][c]}} & slot_planes[r * LANES + c][4:0]);
        rest = rest | ({(LOCAL_WIDTH - 5) * LANES{row_select[r][c]}} & slot_planes[r * LANES + c][LOCAL_WIDTH-1:5]);
      end
      column_data[c] = {rest, bank};
    end
    for (int p = 0; p < LOCAL_WIDTH; p++) begin
      window_bits[p] = transpose({column_data[7][p], column_data[6][p], column_data[5][p], column_data[4][p],
                                  column_data[3][p], column_data[2][p], column_data[1][p], column_data[0][p]});
    end
  end

  // Hold back a credit for the request still in the output register
  // The credit logic reads its own copy of the request register, so the port register drives the port alone.
  always_comb begin
    for (int i = 0; i < BANKS / GROUPS; i++) begin
      credit_held[i * GROUPS +: GROUPS] = held_valid & (i[0] ? held_bank[0] : ~held_bank[0])
                                          & (i[1] ? held_bank[1] : ~held_bank[1]);
    end
    credit_free = (credit_high & ~credit_low) | (~credit_high & credit_low & ~credit_held);
  end

  // Find each group's candidates
  // The bank's low bits pick the group and its high bits the credit, so no lane needs a 32-way select.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [WINDOW_LANES-1:0] in_group;
      logic [WINDOW_LANES-1:0] has_credit;
      in_group = (g[0] ? window_bits[0] : ~window_bits[0]) & (g[1] ? window_bits[1] : ~window_bits[1])
                 & (g[2] ? window_bits[2] : ~window_bits[2]);
      has_credit = ({WINDOW_LANES{credit_free[g]}} & ~window_bits[4] & ~window_bits[3])
                   | ({WINDOW_LANES{credit_free[GROUPS + g]}} & ~window_bits[4] & window_bits[3])
                   | ({WINDOW_LANES{credit_free[2 * GROUPS + g]}} & window_bits[4] & ~window_bits[3])
                   | ({WINDOW_LANES{credit_free[3 * GROUPS + g]}} & window_bits[4] & window_bits[3]);
      candidate[g] = window_pending & in_group & has_credit;
    end
  end

  // Take the lowest candidate lane of every column
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [WINDOW_LANES-1:0] below;
      below = candidate[g] | (candidate[g] << 8);
      below = below | (below << 16);
      below = below | (below << 32);
      lane_pick[g] = candidate[g] & ~(below << 8);
      column_any[g] = below[63:56];
    end
  end

  // Take the oldest column with a candidate, going round from the window start
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [LANES-1:0] older;
      older = column_any[g] & older_column;
      column_pick[g] = (older != '0) ? first_one(older) : first_one(column_any[g] & ~older_column);
    end
  end

  // Form each group's request from its one picked lane
  always_comb begin
    picked = '0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [WINDOW_LANES-1:0] lane;
      logic [2:0]              code;
      lane = lane_pick[g] & {LANES{column_pick[g]}};
      for (int b = 0; b < PAYLOAD_WIDTH; b++) begin
        pick_payload[g][b] = |(lane & window_bits[b + 3]);
      end
      code = {|(lane & 64'hFFFF_FFFF_0000_0000), |(lane & 64'hFFFF_0000_FFFF_0000), |(lane & 64'hFF00_FF00_FF00_FF00)};
      pick_tag[g] = {|(column_pick[g] & row_bits[1]), |(column_pick[g] & row_bits[0]), encode(column_pick[g]), code};
      picked = picked | lane;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= '0;
      held_valid <= '0;
      picked_last <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        req_valid[g] <= |column_any[g];
        held_valid[g] <= |column_any[g];
      end
      picked_last <= picked;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      req_row[g] <= pick_payload[g][PAYLOAD_WIDTH-1:PAYLOAD_WIDTH-ROW_WIDTH];
      req_bit[g] <= pick_payload[g][BIT_WIDTH+1:2];
      req_bank[g] <= pick_payload[g][1:0];
      held_bank[0][g] <= pick_payload[g][0];
      held_bank[1][g] <= pick_payload[g][1];
      req_tag[g] <= pick_tag[g];
    end
  end

  // Mark the lanes picked in the last cycle as issued
  // A picked slot stays in the window for the next cycle, so its column still maps to it.
  always_comb begin
    logic [WINDOW_LANES-1:0] picked_columns;
    picked_columns = transpose(picked_last);
    for (int r = 0; r < ROWS_OF_SLOTS; r++) begin
      issue_set[r * LANES +: LANES] = row_mask[r] & picked_columns;
    end
  end

  // Count credits per bank
  // The counts are held as bit planes and step by one up or down, as a two-bit add would.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_low <= {BANKS{CREDITS_PER_BANK[0]}};
      credit_high <= {BANKS{CREDITS_PER_BANK[1]}};
    end else begin
      credit_low <= credit_low ^ credit_held ^ credit_return;
      credit_high <= credit_high ^ (credit_return & ~credit_held & credit_low)
                     ^ (credit_held & ~credit_return & ~credit_low);
    end
  end

  // Move the window start to the oldest slot with a pending lane, but not past the write pointer
  // The step uses this cycle's flags, so a slot that empties now leaves the window one cycle later.
  // Which steps stay behind the write pointer is found from registers, by column, so the late flags
  // only pick the column and the row carry.
  always_comb begin
    logic [LANES-1:0]    older;
    logic [LANES-1:0]    oldest;
    logic [LANES-1:0]    reach;
    logic [SLOT_WIDTH:0] distance;
    logic                past;
    distance = write_pointer - head;
    for (int c = 0; c < LANES; c++) begin
      reach[c] = ((SLOT_WIDTH + 1)'(3'(3'(c) - start)) <= distance);
    end
    column_pending = columns(window_pending);
    older = column_pending & older_column;
    oldest = (older != '0) ? first_one(older) : first_one(column_pending & ~older_column);
    past = (column_pending == '0) ? (distance < (SLOT_WIDTH + 1)'(LANES)) : ((oldest & reach) == '0);
    if (past) begin
      head_next = write_pointer;
    end else begin
      head_next = {head[SLOT_WIDTH:3] + 3'(older == '0), (column_pending == '0) ? start : encode(oldest)};
    end
  end

  // Map each column of the next window to its slot row
  // The map is registered, which keeps the pointer decode out of the issue loop. The flags and bank
  // bits, which the loop reads first, take their own copy of the row selects, which cuts its load.
  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      older_next[c] = (3'(c) >= head_next[2:0]);
      row_next[c] = head_next[SLOT_WIDTH-1:3] + 2'(!older_next[c]);
      for (int r = 0; r < ROWS_OF_SLOTS; r++) begin
        select_next[r][c] = (row_next[c] == 2'(r));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      older_column <= '1;
      row_bits <= '0;
      row_select <= {{(ROWS_OF_SLOTS - 1) * LANES{1'b0}}, {LANES{1'b1}}};
      bank_select <= {{(ROWS_OF_SLOTS - 1) * LANES{1'b0}}, {LANES{1'b1}}};
    end else begin
      head <= head_next;
      older_column <= older_next;
      for (int c = 0; c < LANES; c++) begin
        row_bits[0][c] <= row_next[c][0];
        row_bits[1][c] <= row_next[c][1];
      end
      row_select <= select_next;
      bank_select <= select_next;
    end
  end

endmodule
