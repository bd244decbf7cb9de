// Tile request issue

module fcu_tile_issue
  import fcu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,
  input  logic [SLOTS-1:0][LOCAL_WIDTH-1:0][LANES-1:0]  slot_planes,
  input  logic [SLOTS-1:0][LANES-1:0]                   slot_survivor,
  input  logic                                          write_valid,
  input  logic [SLOT_WIDTH:0]                           write_pointer,
  input  logic [LANES-1:0]                              write_survivor,
  input  logic [LANES-1:0][LOCAL_WIDTH-1:0]             write_word,
  input  logic [BANKS-1:0]                              credit_return,
  input  logic                                          retire,
  input  logic [BANKS-1:0][3:0]                         retire_count,
  output logic [LANES-1:0]                              req_valid,
  output logic [LANES-1:0][BANK_WIDTH-1:0]              req_bank,
  output logic [LANES-1:0][ROW_WIDTH-1:0]               req_row,
  output logic [LANES-1:0][BIT_WIDTH-1:0]               req_bit
);

  // A slot word holds {row, bit, bank}, the local index with its low bits replaced by the bank
  localparam int POINTER_WIDTH = SLOT_WIDTH + 1;
  localparam int OUTSTANDING_WIDTH = $clog2(ANSWER_DEPTH + 1);

  // The first slot is the oldest with unissued survivors and the second is the next one. Every
  // slot between them, and every slot older than the first, has issued all its survivors. Each
  // holds its lanes in registers of its own, loaded when it moves up.
  logic [POINTER_WIDTH-1:0]                   first_pointer;
  logic [POINTER_WIDTH-1:0]                   second_pointer;
  logic [POINTER_WIDTH-1:0]                   third_pointer;
  logic [POINTER_WIDTH-1:0]                   fourth_pointer;
  logic [SLOTS/2-1:0]                         even_select;
  logic [SLOTS/2-1:0]                         odd_select;
  logic                                       first_loaded;
  logic                                       second_loaded;
  logic [LANES-1:0]                           first_pending;
  logic [LANES-1:0]                           second_pending;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]          first_word;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]          second_word;

  logic                                       first_hit;
  logic                                       second_hit;
  logic                                       third_ready;
  logic                                       fourth_ready;
  logic [LANES-1:0]                           third_survivor;
  logic [LANES-1:0]                           fourth_survivor;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]          third_word;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]          fourth_word;

  logic [BANKS-1:0][REQUEST_CREDITS-1:0]      credit;
  logic [BANKS-1:0]                           credit_in;
  logic [BANKS-1:0][OUTSTANDING_WIDTH-1:0]    outstanding;
  logic [BANKS-1:0][OUTSTANDING_WIDTH-1:0]    outstanding_next;
  logic [BANKS-1:0]                           room;
  logic [BANKS-1:0]                           room_next;
  logic [BANKS-1:0]                           available;

  logic [LANES-1:0][BANK_WIDTH-1:0]           first_bank;
  logic [LANES-1:0][BANK_WIDTH-1:0]           second_bank;
  logic [LANES-1:0][BANKS-1:0]                first_hot;
  logic [LANES-1:0][BANKS-1:0]                second_hot;
  logic [LANES-1:0]                           first_free;
  logic [LANES-1:0]                           second_free;
  logic [LANES-1:0]                           first_blocked;
  logic [LANES-1:0]                           second_blocked;
  logic [LANES-1:0]                           first_issue;
  logic [LANES-1:0]                           second_issue;
  logic [LANES-1:0]                           first_left;
  logic [LANES-1:0]                           second_left;
  logic [BANKS-1:0]                           bank_issue;
  logic                                       first_done;
  logic                                       second_done;

  logic [POINTER_WIDTH-1:0]                   first_pointer_next;
  logic                                       first_loaded_next;
  logic [LANES-1:0]                           first_pending_next;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]          first_word_next;
  logic [POINTER_WIDTH-1:0]                   second_pointer_next;
  logic                                       second_loaded_next;
  logic [LANES-1:0]                           second_pending_next;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]          second_word_next;
  logic [LANES-1:0]                           request_clk;
  logic [LANES-1:0][LOCAL_WIDTH-1:0]          request_word;

  // A slot at or after the write pointer holds no batch of this round yet
  function automatic logic written(input logic [POINTER_WIDTH-1:0] pointer,
                                   input logic [POINTER_WIDTH-1:0] write);
    logic [POINTER_WIDTH-1:0] distance;
    distance = write - pointer;
    return (distance != '0) && (distance <= POINTER_WIDTH'(SLOTS));
  endfunction

  // Match the write port with the issue slots
  assign first_hit = write_valid && (write_pointer == first_pointer);
  assign second_hit = write_valid && (write_pointer == second_pointer);

  // Read the two slots after the second, or take one from the write port as it is written
  // The two are consecutive, so one is an even slot and the other an odd one, and each half of
  // the slot array has a read select of its own.
  always_comb begin
    logic [LOCAL_WIDTH-1:0][LANES-1:0] even_planes;
    logic [LOCAL_WIDTH-1:0][LANES-1:0] odd_planes;
    logic [LANES-1:0]                  even_stored;
    logic [LANES-1:0]                  odd_stored;
    logic [LOCAL_WIDTH-1:0][LANES-1:0] third_planes;
    logic [LOCAL_WIDTH-1:0][LANES-1:0] fourth_planes;
    logic [LANES-1:0]                  third_stored;
    logic [LANES-1:0]                  fourth_stored;
    logic                              third_hit;
    logic                              fourth_hit;
    even_planes = '0;
    odd_planes = '0;
    even_stored = '0;
    odd_stored = '0;
    for (int i = 0; i < SLOTS / 2; i++) begin
      even_planes = even_planes | ({LOCAL_WIDTH * LANES{even_select[i]}} & slot_planes[2 * i]);
      odd_planes = odd_planes | ({LOCAL_WIDTH * LANES{odd_select[i]}} & slot_planes[2 * i + 1]);
      even_stored = even_stored | ({LANES{even_select[i]}} & slot_survivor[2 * i]);
      odd_stored = odd_stored | ({LANES{odd_select[i]}} & slot_survivor[2 * i + 1]);
    end
    third_planes = third_pointer[0] ? odd_planes : even_planes;
    fourth_planes = third_pointer[0] ? even_planes : odd_planes;
    third_stored = third_pointer[0] ? odd_stored : even_stored;
    fourth_stored = third_pointer[0] ? even_stored : odd_stored;
    third_hit = write_valid && (write_pointer == third_pointer);
    fourth_hit = write_valid && (write_pointer == fourth_pointer);
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < LOCAL_WIDTH; p++) begin
        third_word[l][p] = third_hit ? write_word[l][p] : third_planes[p][l];
        fourth_word[l][p] = fourth_hit ? write_word[l][p] : fourth_planes[p][l];
      end
    end
    third_survivor = third_hit ? write_survivor : third_stored;
    fourth_survivor = fourth_hit ? write_survivor : fourth_stored;
    third_ready = third_hit || written(third_pointer, write_pointer);
    fourth_ready = fourth_hit || written(fourth_pointer, write_pointer);
  end

  // Find the banks that can take a request
  // A bank needs a credit for the top's queue and room in its answer queue. A credit is used in the
  // cycle that its pulse leaves the entry register, which closes the credit loop in six cycles.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      available[b] = (credit[b][0] || credit_in[b]) && room[b];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first_bank[l] = first_word[l][BANK_WIDTH-1:0];
      second_bank[l] = second_word[l][BANK_WIDTH-1:0];
      first_hot[l] = BANKS'(1) << first_bank[l];
      second_hot[l] = BANKS'(1) << second_bank[l];
      first_free[l] = |(first_hot[l] & available);
      second_free[l] = |(second_hot[l] & available);
    end
  end

  // Hold back each lane behind an older waiting lane of its bank
  // The second slot also waits for every bank that the first slot has still to send, which keeps
  // each bank's requests in slot and lane order and one request a bank in each cycle.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first_blocked[l] = 1'b0;
      second_blocked[l] = 1'b0;
      for (int k = 0; k < l; k++) begin
        first_blocked[l] = first_blocked[l] | (first_pending[k] && (first_bank[k] == first_bank[l]));
        second_blocked[l] = second_blocked[l] | (second_pending[k] && (second_bank[k] == second_bank[l]));
      end
      for (int k = 0; k < LANES; k++) begin
        second_blocked[l] = second_blocked[l] | (first_pending[k] && (first_bank[k] == second_bank[l]));
      end
    end
  end

  // Issue on each lane's own channel, the first slot ahead of the second
  always_comb begin
    first_issue = first_pending & first_free & ~first_blocked;
    second_issue = second_pending & second_free & ~second_blocked & ~first_issue;
    first_left = first_pending & ~first_issue;
    second_left = second_pending & ~second_issue;
    first_done = first_loaded && (first_left == '0);
    second_done = second_loaded && (second_left == '0);
    bank_issue = '0;
    for (int l = 0; l < LANES; l++) begin
      bank_issue = bank_issue | ({BANKS{first_issue[l]}} & first_hot[l]) | ({BANKS{second_issue[l]}} & second_hot[l]);
    end
  end

  // Load each channel's request register
  for (genvar l = 0; l < LANES; l++) begin : g_channel
    fcu_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (first_issue[l] | second_issue[l] | reset),
      .test_enable (scan_en),
      .gated_clk   (request_clk[l])
    );

    logic [LOCAL_WIDTH-1:0] word;

    always_ff @(posedge request_clk[l]) begin
      word <= first_issue[l] ? first_word[l] : second_word[l];
    end

    assign request_word[l] = word;

    assign req_bank[l] = request_word[l][BANK_WIDTH-1:0];
    assign req_bit[l] = request_word[l][BANK_WIDTH +: BIT_WIDTH];
    assign req_row[l] = request_word[l][LOCAL_WIDTH-1 -: ROW_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= '0;
    end else begin
      req_valid <= first_issue | second_issue;
    end
  end

  // Move the issue slots up
  // A slot that sends its last survivor leaves at once. A slot that the write port has not reached
  // yet waits unloaded and takes the batch from the write port.
  always_comb begin
    if (!first_done) begin
      first_pointer_next = first_pointer;
      first_loaded_next = first_loaded || first_hit;
      first_pending_next = first_loaded ? first_left : (first_hit ? write_survivor : '0);
      first_word_next = first_loaded ? first_word : write_word;
    end else if (!second_done) begin
      first_pointer_next = second_pointer;
      first_loaded_next = second_loaded || second_hit;
      first_pending_next = second_loaded ? second_left : (second_hit ? write_survivor : '0);
      first_word_next = second_loaded ? second_word : write_word;
    end else begin
      first_pointer_next = third_pointer;
      first_loaded_next = third_ready;
      first_pending_next = third_ready ? third_survivor : '0;
      first_word_next = third_word;
    end
  end

  always_comb begin
    if (first_done && second_done) begin
      second_pointer_next = fourth_pointer;
      second_loaded_next = fourth_ready;
      second_pending_next = fourth_ready ? fourth_survivor : '0;
      second_word_next = fourth_word;
    end else if (first_done || second_done) begin
      second_pointer_next = third_pointer;
      second_loaded_next = third_ready;
      second_pending_next = third_ready ? third_survivor : '0;
      second_word_next = third_word;
    end else begin
      second_pointer_next = second_pointer;
      second_loaded_next = second_loaded || second_hit;
      second_pending_next = second_loaded ? second_left : (second_hit ? write_survivor : '0);
      second_word_next = second_loaded ? second_word : write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pointer <= POINTER_WIDTH'(0);
      second_pointer <= POINTER_WIDTH'(1);
      third_pointer <= POINTER_WIDTH'(2);
      fourth_pointer <= POINTER_WIDTH'(3);
      even_select <= (SLOTS / 2)'(2);
      odd_select <= (SLOTS / 2)'(2);
      first_loaded <= 1'b0;
      second_loaded <= 1'b0;
      first_pending <= '0;
      second_pending <= '0;
    end else begin
      first_pointer <= first_pointer_next;
      second_pointer <= second_pointer_next;
      first_loaded <= first_loaded_next;
      second_loaded <= second_loaded_next;
      first_pending <= first_pending_next;
      second_pending <= second_pending_next;
      if (first_done && second_done) begin
        third_pointer <= fourth_pointer + POINTER_WIDTH'(1);
        fourth_pointer <= fourth_pointer + POINTER_WIDTH'(2);
        even_select <= {even_select[SLOTS/2-2:0], even_select[SLOTS/2-1]};
        odd_select <= {odd_select[SLOTS/2-2:0], odd_select[SLOTS/2-1]};
      end else if (first_done || second_done) begin
        third_pointer <= fourth_pointer;
        fourth_pointer <= fourth_pointer + POINTER_WIDTH'(1);
        if (third_pointer[0]) begin
          odd_select <= {odd_select[SLOTS/2-2:0], odd_select[SLOTS/2-1]};
        end else begin
          even_select <= {even_select[SLOTS/2-2:0], even_select[SLOTS/2-1]};
        end
      end
    end
  end

  // Load the issue slots' lanes without a clock gate, because the moves are known too late in
  // the cycle for a gate's enable
  always_ff @(posedge clk) begin
    first_word <= first_word_next;
    second_word <= second_word_next;
  end

  // Count credits per bank
  // The count is a thermometer, so a bank's first bit tells at once whether it has a credit.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= '0;
      credit <= '1;
    end else begin
      credit_in <= credit_return;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_issue[b] && !credit_in[b]) begin
          credit[b] <= {1'b0, credit[b][REQUEST_CREDITS-1:1]};
        end else if (credit_in[b] && !bank_issue[b]) begin
          credit[b] <= {credit[b][REQUEST_CREDITS-2:0], 1'b1};
        end
      end
    end
  end

  // Count issued requests per bank until their slot retires
  // The limits are compared for each outcome before the retire and the issue are known, so these
  // only pick one of them.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [OUTSTANDING_WIDTH-1:0] kept;
      logic [OUTSTANDING_WIDTH-1:0] freed;
      logic [1:0]                   kept_room;
      logic [1:0]                   freed_room;
      kept = outstanding[b];
      freed = outstanding[b] - OUTSTANDING_WIDTH'(retire_count[b]);
      kept_room = {kept < OUTSTANDING_WIDTH'(ANSWER_DEPTH - 1), kept < OUTSTANDING_WIDTH'(ANSWER_DEPTH)};
      freed_room = {freed < OUTSTANDING_WIDTH'(ANSWER_DEPTH - 1), freed < OUTSTANDING_WIDTH'(ANSWER_DEPTH)};
      outstanding_next[b] = (retire ? freed : kept) + OUTSTANDING_WIDTH'(bank_issue[b]);
      room_next[b] = retire ? (bank_issue[b] ? freed_room[1] : freed_room[0])
                            : (bank_issue[b] ? kept_room[1] : kept_room[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      room <= '1;
    end else begin
      outstanding <= outstanding_next;
      room <= room_next;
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

  // Check credits, the answer bound and one request a bank
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      for (int b = 0; b < BANKS; b++) begin
        issue_without_credit: assert (!(bank_issue[b] && !credit[b][0] && !credit_in[b]));
        issue_without_room: assert (!(bank_issue[b] && !room[b]));
        credit_overflow: assert (!(credit_in[b] && !bank_issue[b] && credit[b][REQUEST_CREDITS-1]));
        outstanding_underflow: assert (!(retire && (OUTSTANDING_WIDTH'(retire_count[b]) > outstanding[b])));
      end
      for (int l = 0; l < LANES; l++) begin
        for (int m = l + 1; m < LANES; m++) begin
          channels_share_bank: assert (!(req_valid[l] && req_valid[m] && (req_bank[l] == req_bank[m])));
        end
      end
    end
  end
`endif

endmodule
