// Tile compaction and append

module fcu_tile_output
  import fcu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          reset_next,
  input  logic                                          scan_en,
  input  logic                                          clear,
  input  logic [PARTITION_WIDTH-1:0]                    partition,
  input  logic [SEED_WIDTH-1:0]                         hash_seed,
  input  logic [SLOTS-1:0][LOCAL_WIDTH-1:0][LANES-1:0]  slot_planes,
  input  logic [SLOTS-1:0][LANES-1:0]                   slot_open,
  input  logic [SLOTS-1:0][LANES-1:0]                   slot_mark,
  input  logic [SLOTS-1:0][LANES-1:0]                   answer_set,
  input  logic [SLOTS-1:0][LANES-1:0]                   answer_new,
  input  logic                                          write_valid,
  input  logic [SLOT_WIDTH-1:0]                         write_slot,
  input  logic [LANES-1:0]                              write_survivor,
  input  logic [LANES-1:0][LOCAL_WIDTH-1:0]             write_local,
  input  logic [SLOT_WIDTH:0]                           write_pointer_next,
  input  logic                                          out_ready,
  output logic                                          retire,
  output logic [SLOT_WIDTH:0]                           retire_pointer,
  output logic [LANES-1:0]                              output_valid,
  output logic [LANES-1:0][ID_WIDTH-1:0]                out_id,
  output logic [ID_WIDTH-1:0]                           out_offset
);

  logic [SLOTS-1:0]                  slot_settled;
  logic [SLOTS-1:0][LANES-1:0]       new_next;
  logic [SLOT_WIDTH-1:0]             head_slot;
  logic [SLOT_WIDTH-1:0]             next_slot;
  logic [SLOT_WIDTH:0]               retire_following;
  logic                              written_head;
  logic                              written_next;
  logic                              done_head;
  logic                              done_next;
  logic [LANES-1:0]                  new_head;
  logic [LANES-1:0]                  new_following;
  logic [LANES-1:0][LOCAL_WIDTH-1:0] data_head;
  logic [LOCAL_WIDTH-1:0][LANES-1:0] next_planes;
  logic [LANES-1:0][7:0]             next_low;
  logic [LANES-1:0][7:0]             next_high;
  logic [LANES-1:0][LOCAL_WIDTH-1:0] data_following;

  logic                              head_done;
  logic [LANES-1:0]                  head_new;
  logic [LANES-1:0][LOCAL_WIDTH-1:0] head_data;

  logic                              has_new;
  logic                              output_empty;
  logic                              retire_held;
  logic                              load;
  logic [3:0]                        head_count;
  logic [LANES-1:0]                  valid_taken;
  logic [LANES-1:0]                  valid_held;
  logic [LANES-1:0]                  output_valid_next;
  logic [4:0]                        low_sum;
  logic [ID_WIDTH-5:0]               upper_step;
  logic [ID_WIDTH-1:0]               offset_sum;
  logic [LANES-1:0][LANES-1:0]       compact_lane;
  logic [LANES-1:0][LOCAL_WIDTH-1:0] compact_local;
  logic [LANES-1:0]                  compact_valid;
  logic [ID_WIDTH-1:0]               offset;
  logic                              out_clk;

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

  // Find slots whose survivors are all answered after this edge
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_settled[s] = &(~slot_open[s] | answer_set[s]);
      new_next[s] = (slot_mark[s] & ~slot_open[s]) | answer_new[s];
    end
  end

  // Prepare the head for both outcomes of this cycle
  // The head slot is read one cycle ahead, and a slot written now is taken from the write port.
  // The pointer to the slot after the head is a register of its own, so no add precedes its read.
  // The head register holds local indices, so the compaction needs no hash. Slots hold bit planes,
  // whose bits 0 to 15 turn back into lanes as two 8-by-8 transposes.
  assign head_slot = retire_pointer[SLOT_WIDTH-1:0];
  assign next_slot = retire_following[SLOT_WIDTH-1:0];
  assign written_head = write_valid && (write_slot == head_slot);
  assign written_next = write_valid && (write_slot == next_slot);

  always_comb begin
    done_head = (retire_pointer != write_pointer_next) && (written_head ? (write_survivor == '0) : slot_settled[head_slot]);
    done_next = (retire_following != write_pointer_next) && (written_next ? (write_survivor == '0) : slot_settled[next_slot]);
    new_head = written_head ? '0 : new_next[head_slot];
    new_following = written_next ? '0 : new_next[next_slot];
    data_head = written_head ? write_local : head_data;
    next_planes = slot_planes[next_slot];
    next_low = transpose(next_planes[7:0]);
    next_high = transpose(next_planes[15:8]);
    for (int k = 0; k < LANES; k++) begin
      logic [LOCAL_WIDTH-1:0] stored;
      stored = {next_planes[17][k], next_planes[16][k], next_high[k], next_low[k]};
      data_following[k] = written_next ? write_local[k] : local_of(stored, hash_seed);
    end
  end

  // Retire the head, through the output register if it has new vertices
  // Both outcomes are prepared from registers, so out_ready only picks between them.
  assign has_new = |head_new;
  assign output_empty = (output_valid == '0);
  assign retire_held = head_done && (!has_new || output_empty);
  assign retire = retire_held || (head_done && out_ready);
  assign load = retire && has_new;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_pointer <= '0;
      retire_following <= (SLOT_WIDTH + 1)'(1);
      head_done <= 1'b0;
      head_new <= '0;
      head_count <= '0;
    end else if (retire) begin
      retire_pointer <= retire_following;
      retire_following <= retire_following + 1'b1;
      head_done <= done_next;
      head_new <= new_following;
      head_count <= ones(new_following);
    end else begin
      head_done <= done_head;
      head_new <= new_head;
      head_count <= ones(new_head);
    end
  end

  always_ff @(posedge clk) begin
    head_data <= retire ? data_following : data_head;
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
    valid_taken = (head_done && has_new) ? compact_valid : '0;
    valid_held = (head_done && has_new && output_empty) ? compact_valid : output_valid;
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
