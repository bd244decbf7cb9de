// Tile compaction and append

module fcu_tile_output
  import fcu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          reset_next,
  input  logic                                          scan_en,
  input  logic                                          clear,
  input  logic [PARTITION_WIDTH-1:0]                    cfg_partition,
  input  logic [SEED_WIDTH-1:0]                         cfg_hash_seed,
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
  output logic [LANES-1:0]                              output_valid_next,
  output logic [LANES-1:0][ID_WIDTH-1:0]                out_id,
  output logic [ID_WIDTH-1:0]                           out_offset
);

  logic [SLOTS-1:0]                  slot_settled;
  logic [SLOTS-1:0][LANES-1:0]       new_next;
  logic [SLOT_WIDTH-1:0]             head_slot;
  logic [SLOT_WIDTH-1:0]             next_slot;
  logic                              written_head;
  logic                              written_next;
  logic                              done_head;
  logic                              done_next;
  logic [LANES-1:0]                  new_head;
  logic [LANES-1:0]                  new_following;
  logic [LANES-1:0][LOCAL_WIDTH-1:0] data_head;
  logic [LOCAL_WIDTH-1:0][LANES-1:0] next_planes;
  logic [LANES-1:0][LOCAL_WIDTH-1:0] data_following;

  logic                              head_done;
  logic [LANES-1:0]                  head_new;
  logic [LANES-1:0][LOCAL_WIDTH-1:0] head_data;

  logic                              has_new;
  logic                              load;
  logic [LANES-1:0][LANES-1:0]       compact_lane;
  logic [LANES-1:0][LOCAL_WIDTH-1:0] compact_local;
  logic [LANES-1:0]                  compact_valid;
  logic [3:0]                        new_count;
  logic [ID_WIDTH-1:0]               offset;
  logic                              out_clk;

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
  // The head register holds local indices, so the compaction needs no hash.
  assign head_slot = retire_pointer[SLOT_WIDTH-1:0];
  assign next_slot = head_slot + SLOT_WIDTH'(1);
  assign written_head = write_valid && (write_slot == head_slot);
  assign written_next = write_valid && (write_slot == next_slot);

  always_comb begin
    done_head = (retire_pointer != write_pointer_next) && (written_head ? (write_survivor == '0) : slot_settled[head_slot]);
    done_next = ((retire_pointer + 1'b1) != write_pointer_next) && (written_next ? (write_survivor == '0) : slot_settled[next_slot]);
    new_head = written_head ? '0 : new_next[head_slot];
    new_following = written_next ? '0 : new_next[next_slot];
    data_head = written_head ? write_local : head_data;
    next_planes = slot_planes[next_slot];
    for (int k = 0; k < LANES; k++) begin
      logic [LOCAL_WIDTH-1:0] stored;
      for (int p = 0; p < LOCAL_WIDTH; p++) begin
        stored[p] = next_planes[p][k];
      end
      data_following[k] = written_next ? write_local[k] : local_of(stored, cfg_hash_seed);
    end
  end

  // Retire the head, through the output register if it has new vertices
  assign has_new = |head_new;
  assign retire = head_done && !(has_new && (output_valid != '0) && !out_ready);
  assign load = retire && has_new;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_pointer <= '0;
      head_done <= 1'b0;
      head_new <= '0;
    end else if (retire) begin
      retire_pointer <= retire_pointer + 1'b1;
      head_done <= done_next;
      head_new <= new_following;
    end else begin
      head_done <= done_head;
      head_new <= new_head;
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
    new_count = running;
    for (int m = 0; m < LANES; m++) begin
      compact_local[m] = '0;
      for (int k = 0; k < LANES; k++) begin
        compact_local[m] = compact_local[m] | ({LOCAL_WIDTH{compact_lane[k][m]}} & head_data[k]);
      end
      compact_valid[m] = (4'(m) < new_count);
    end
  end

  // Hold the output until it is taken
  // The next value is dropped when reset arrives, so the port is never valid in a reset cycle.
  always_comb begin
    if (reset_next) begin
      output_valid_next = '0;
    end else if (load) begin
      output_valid_next = compact_valid;
    end else if (out_ready) begin
      output_valid_next = '0;
    end else begin
      output_valid_next = output_valid;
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
      out_id[m] <= {cfg_partition, compact_local[m]};
    end
    out_offset <= offset;
  end

  // Count emitted vertices since the last clear
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      offset <= '0;
    end else if (load) begin
      offset <= offset + ID_WIDTH'(new_count);
    end
  end

endmodule
