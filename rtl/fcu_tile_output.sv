// Tile compaction and append

module fcu_tile_output
  import fcu_pkg::*;
#(
  parameter int FILL_WIDTH = $clog2(ANSWER_DEPTH + 1)
) (
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          reset_next,
  input  logic                                          scan_en,
  input  logic                                          clear,
  input  logic [PARTITION_WIDTH-1:0]                    partition,
  input  logic [SEED_WIDTH-1:0]                         hash_seed,
  input  logic [SLOTS-1:0][LOCAL_WIDTH-1:0][LANES-1:0]  slot_planes,
  input  logic [SLOTS-1:0][LANES-1:0]                   slot_survivor,
  input  logic [BANKS-1:0][LANES-1:0]                   queue_front,
  input  logic [BANKS-1:0][FILL_WIDTH-1:0]              fill_hold,
  input  logic                                          write_valid,
  input  logic [SLOT_WIDTH-1:0]                         write_slot,
  input  logic [LANES-1:0]                              write_survivor,
  input  logic [LANES-1:0][LOCAL_WIDTH-1:0]             write_word,
  input  logic [LANES-1:0][LOCAL_WIDTH-1:0]             write_local,
  input  logic [SLOT_WIDTH:0]                           write_pointer_next,
  input  logic                                          out_ready,
  output logic                                          retire,
  output logic [BANKS-1:0][3:0]                         retire_count,
  output logic [LANES-1:0]                              output_valid,
  output logic [LANES-1:0][ID_WIDTH-1:0]                out_id,
  output logic [ID_WIDTH-1:0]                           out_offset,
  output logic [COUNT_WIDTH-1:0]                        count_hit,
  output logic [COUNT_WIDTH-1:0]                        count_new
);

  // Two slots can hold sixteen survivors in one bank
  localparam int SUM_WIDTH = (FILL_WIDTH > 5) ? FILL_WIDTH : 5;

  // The head is the oldest slot, which retires next. The following slot is held in registers of
  // its own, read a cycle ahead from the slot array, so that both outcomes of a cycle are
  // prepared from registers.
  logic [SLOT_WIDTH:0]                  retire_pointer;
  logic [SLOT_WIDTH:0]                  retire_following;
  logic [SLOT_WIDTH:0]                  retire_after;
  logic [SLOTS-1:0]                     after_select;
  logic                                 written_head;
  logic                                 written_next;
  logic                                 written_after;
  logic                                 written_any;

  logic [LOCAL_WIDTH-1:0][LANES-1:0]    after_planes;
  logic [LANES-1:0][7:0]                after_low;
  logic [LANES-1:0][7:0]                after_high;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]    source_word;
  logic [LANES-1:0]                     source_survivor;
  logic [LANES-1:0][2:0]                write_rank;
  logic [LANES-1:0][2:0]                follow_rank;
  logic [BANKS-1:0][3:0]                source_count;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]    follow_local;

  logic [BANKS-1:0]                     answered_head;
  logic [BANKS-1:0]                     answered_next;
  logic                                 done_head;
  logic                                 done_next;

  logic                                 head_done;
  logic                                 head_quiet;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]    head_data;
  logic [LANES-1:0]                     head_survivor;
  logic [LANES-1:0][BANK_WIDTH-1:0]     head_bank;
  logic [LANES-1:0][2:0]                head_rank;
  logic [BANKS-1:0][3:0]                head_count_bank;
  logic [LANES-1:0]                     head_new;
  logic [3:0]                           head_count;

  logic [LANES-1:0][LOCAL_WIDTH-1:0]    follow_word;
  logic [LANES-1:0]                     follow_survivor;
  logic [BANKS-1:0][3:0]                follow_count;

  logic                                 has_new;
  logic                                 output_empty;
  logic                                 load;
  logic [LANES-1:0]                     valid_taken;
  logic [LANES-1:0]                     valid_held;
  logic [LANES-1:0]                     output_valid_next;
  logic [4:0]                           low_sum;
  logic [ID_WIDTH-5:0]                  upper_step;
  logic [ID_WIDTH-1:0]                  offset_sum;
  logic [LANES-1:0][LANES-1:0]          compact_lane;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]    compact_local;
  logic [LANES-1:0]                     compact_valid;
  logic [ID_WIDTH-1:0]                  offset;
  logic                                 out_clk;

  function automatic logic [3:0] ones(input logic [LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      total = total + 4'(bits[k]);
    end
    return total;
  endfunction

  // Swap bit 8i + j with bit 8j + i of an 8-by-8 block
  function automatic logic [63:0] transpose(input logic [63:0] bits);
    logic [63:0] step;
    step = (bits & 64'hAA55_AA55_AA55_AA55) | ((bits & 64'h00AA_00AA_00AA_00AA) << 7)
           | ((bits >> 7) & 64'h00AA_00AA_00AA_00AA);
    step = (step & 64'hCCCC_3333_CCCC_3333) | ((step & 64'h0000_CCCC_0000_CCCC) << 14)
           | ((step >> 14) & 64'h0000_CCCC_0000_CCCC);
    step = (step & 64'hF0F0_F0F0_0F0F_0F0F) | ((step & 64'h0000_0000_F0F0_F0F0) << 28)
           | ((step >> 28) & 64'h0000_0000_F0F0_F0F0);
    return step;
  endfunction

  // Recover the low index bits from the stored bank
  function automatic logic [LOCAL_WIDTH-1:0] local_of(input logic [LOCAL_WIDTH-1:0] data,
                                                     input logic [SEED_WIDTH-1:0] seed);
    logic [12:0] mixed;
    logic [4:0]  fold;
    mixed = data[LOCAL_WIDTH-1:5] ^ seed[12:0];
    fold = mixed[4:0] ^ mixed[9:5] ^ {2'b00, mixed[12:10]} ^ seed[17:13];
    return {data[LOCAL_WIDTH-1:5], data[4:0] ^ fold};
  endfunction

  // Rank each survivor among the lower survivors of its bank
  // The rank is the survivor's place in its bank's answer queue once the older slots have left.
  function automatic logic [LANES-1:0][2:0] rank_of(input logic [LANES-1:0][LOCAL_WIDTH-1:0] word,
                                                    input logic [LANES-1:0] survivor);
    logic [LANES-1:0][2:0] rank;
    for (int k = 0; k < LANES; k++) begin
      rank[k] = 3'd0;
      for (int j = 0; j < k; j++) begin
        rank[k] = rank[k] + 3'(survivor[j] && (word[j][BANK_WIDTH-1:0] == word[k][BANK_WIDTH-1:0]));
      end
    end
    return rank;
  endfunction

  // Match the write port with the head and the two slots after it
  always_comb begin
    written_head = write_valid && (write_slot == retire_pointer[SLOT_WIDTH-1:0]);
    written_next = write_valid && (write_slot == retire_following[SLOT_WIDTH-1:0]);
    written_after = write_valid && (write_slot == retire_after[SLOT_WIDTH-1:0]);
    written_any = written_head || written_next || written_after;
  end

  // Read the slot after the following one through a one-hot select, or take the batch from the
  // write port
  // A slot written now is the head only when the tile holds no other batch, and the following slot
  // only when the head has not retired yet, so one source serves every case. Slots hold bit
  // planes, whose bits 0 to 15 turn back into lanes as two 8-by-8 transposes.
  always_comb begin
    logic [LANES-1:0] after_survivor;
    after_planes = '0;
    after_survivor = '0;
    for (int s = 0; s < SLOTS; s++) begin
      after_planes = after_planes | ({LOCAL_WIDTH * LANES{after_select[s]}} & slot_planes[s]);
      after_survivor = after_survivor | ({LANES{after_select[s]}} & slot_survivor[s]);
    end
    after_low = transpose(after_planes[7:0]);
    after_high = transpose(after_planes[15:8]);
    for (int k = 0; k < LANES; k++) begin
      logic [LOCAL_WIDTH-1:0] stored;
      stored = {after_planes[17][k], after_planes[16][k], after_high[k], after_low[k]};
      source_word[k] = written_any ? write_word[k] : stored;
      follow_local[k] = local_of(follow_word[k], hash_seed);
    end
    source_survivor = written_any ? write_survivor : after_survivor;
  end

  // Rank the lanes of a slot as it becomes the head, from the write port or the following slot
  assign write_rank = rank_of(write_word, write_survivor);
  assign follow_rank = rank_of(follow_word, follow_survivor);

  // Count the source's survivors in each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      source_count[b] = 4'd0;
      for (int k = 0; k < LANES; k++) begin
        source_count[b] = source_count[b]
                          + 4'(source_survivor[k] && (source_word[k][BANK_WIDTH-1:0] == BANK_WIDTH'(b)));
      end
    end
  end

  // Check that every bank's queue holds the slot's answers after this edge
  // When the head retires now, the following slot finds its answers behind the head's.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [SUM_WIDTH-1:0] both;
      both = SUM_WIDTH'(head_count_bank[b]) + SUM_WIDTH'(follow_count[b]);
      answered_head[b] = (SUM_WIDTH'(fill_hold[b]) >= SUM_WIDTH'(head_count_bank[b]));
      answered_next[b] = (SUM_WIDTH'(fill_hold[b]) >= both);
    end
    done_head = (retire_pointer != write_pointer_next) && (written_head ? (write_survivor == '0) : (&answered_head));
    done_next = (retire_following != write_pointer_next) && (written_next ? (write_survivor == '0) : (&answered_next));
  end

  // Read each survivor's new flag at its rank in its bank's queue
  // The flags are read in the cycle that uses them, once the head has all its answers.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head_new[k] = head_survivor[k] && queue_front[head_bank[k]][head_rank[k]];
    end
    head_count = ones(head_new);
    has_new = |head_new;
  end

  // Retire the head, through the output register when that is free
  // The retire is prepared from registers, so out_ready only enables it. A head without new
  // vertices waits for a free output register only in its first cycle, until its flags are known.
  assign output_empty = (output_valid == '0);
  assign retire = head_done && (out_ready || output_empty || head_quiet);
  assign load = head_done && has_new && (out_ready || output_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_pointer <= '0;
      retire_following <= (SLOT_WIDTH + 1)'(1);
      retire_after <= (SLOT_WIDTH + 1)'(2);
      after_select <= SLOTS'(4);
      head_done <= 1'b0;
      head_quiet <= 1'b0;
      head_survivor <= '0;
      head_count_bank <= '0;
      follow_survivor <= '0;
      follow_count <= '0;
    end else if (retire) begin
      retire_pointer <= retire_following;
      retire_following <= retire_after;
      retire_after <= retire_after + 1'b1;
      after_select <= {after_select[SLOTS-2:0], after_select[SLOTS-1]};
      head_done <= done_next;
      head_quiet <= 1'b0;
      head_survivor <= written_next ? source_survivor : follow_survivor;
      head_count_bank <= written_next ? source_count : follow_count;
      follow_survivor <= source_survivor;
      follow_count <= source_count;
    end else begin
      head_done <= done_head;
      head_quiet <= head_done && !has_new;
      if (written_head) begin
        head_survivor <= source_survivor;
        head_count_bank <= source_count;
      end
      if (written_next) begin
        follow_survivor <= source_survivor;
        follow_count <= source_count;
      end
    end
  end

  // Move the lanes of the head and the following slot
  always_ff @(posedge clk) begin
    if (retire) begin
      for (int k = 0; k < LANES; k++) begin
        head_data[k] <= written_next ? write_local[k] : follow_local[k];
        head_bank[k] <= written_next ? source_word[k][BANK_WIDTH-1:0] : follow_word[k][BANK_WIDTH-1:0];
      end
      head_rank <= written_next ? write_rank : follow_rank;
      follow_word <= source_word;
    end else begin
      if (written_head) begin
        head_data <= write_local;
        for (int k = 0; k < LANES; k++) begin
          head_bank[k] <= source_word[k][BANK_WIDTH-1:0];
        end
        head_rank <= write_rank;
      end
      if (written_next) begin
        follow_word <= source_word;
      end
    end
  end

  assign retire_count = head_count_bank;

  // Count bitmap hits and new vertices of each retiring slot
  always_ff @(posedge clk) begin
    if (reset) begin
      count_hit <= '0;
      count_new <= '0;
    end else begin
      count_hit <= retire ? COUNT_WIDTH'(ones(head_survivor) - head_count) : '0;
      count_new <= retire ? COUNT_WIDTH'(head_count) : '0;
    end
  end

  // Compact the new vertices onto the low output lanes
  always_comb begin
    logic [3:0] running;
    running = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      compact_lane[k] = head_new[k] ? (LANES'(1) << running[2:0]) : '0;
      running = running + 4'(head_new[k]);
    end
    for (int m = 0; m < LANES; m++) begin
      compact_local[m] = '0;
      for (int k = 0; k < LANES; k++) begin
        compact_local[m] = compact_local[m] | ({LOCAL_WIDTH{compact_lane[k][m]}} & head_data[k]);
      end
      compact_valid[m] = (4'(m) < head_count);
    end
  end

  // Hold the output until it is taken
  // The next value is dropped when reset arrives, so the port is never valid in a reset cycle.
  always_comb begin
    valid_taken = head_done ? compact_valid : '0;
    valid_held = (head_done && output_empty) ? compact_valid : output_valid;
    if (reset_next) begin
      output_valid_next = '0;
    end else if (out_ready) begin
      output_valid_next = valid_taken;
    end else begin
      output_valid_next = valid_held;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= '0;
    end else begin
      output_valid <= output_valid_next;
    end
  end

  fcu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int m = 0; m < LANES; m++) begin
      out_id[m] <= {partition, compact_local[m]};
    end
    out_offset <= offset;
  end

  // Count emitted vertices since the last clear
  // The low four bits take the head's count, and the upper bits step by one on their carry. An
  // output adds at most eight, so carries come at least two cycles apart, and the stepped upper bits
  // are prepared from the register a cycle ahead. The loop is then a 4-bit add and a select.
  always_comb begin
    low_sum = {1'b0, offset[3:0]} + {1'b0, head_count};
    offset_sum = {low_sum[4] ? upper_step : offset[ID_WIDTH-1:4], low_sum[3:0]};
  end

  always_ff @(posedge clk) begin
    upper_step <= offset[ID_WIDTH-1:4] + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      offset <= '0;
    end else if (load) begin
      offset <= offset_sum;
    end
  end

endmodule
