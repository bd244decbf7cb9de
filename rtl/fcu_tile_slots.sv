// Tile batch slots

module fcu_tile_slots
  import fcu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,
  input  logic                                          write_valid,
  input  logic [SLOT_WIDTH-1:0]                         write_slot,
  input  logic [LANES-1:0]                              write_survivor,
  input  logic [LANES-1:0][LOCAL_WIDTH-1:0]             write_data,
  input  logic [SLOTS-1:0][LANES-1:0]                   issue_set,
  input  logic [SLOTS-1:0][LANES-1:0]                   answer_set,
  input  logic [SLOTS-1:0][LANES-1:0]                   answer_new,
  input  logic                                          retire,
  input  logic [SLOT_WIDTH-1:0]                         retire_slot,
  output logic [SLOTS-1:0][LANES-1:0][LOCAL_WIDTH-1:0]  slot_data,
  output logic [SLOTS-1:0][LANES-1:0]                   slot_survivor,
  output logic [SLOTS-1:0][LANES-1:0]                   slot_issued,
  output logic [SLOTS-1:0][LANES-1:0]                   slot_answered,
  output logic [SLOTS-1:0][LANES-1:0]                   slot_new
);

  logic [SLOTS-1:0] write_hit;
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] data_clk;
  logic [SLOTS-1:0] flag_clk;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_hit[s] = write_valid && (write_slot == SLOT_WIDTH'(s));
    end
  end

  // Track occupied slots
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_hit[s]) begin
          occupied[s] <= 1'b1;
        end else if (retire && (retire_slot == SLOT_WIDTH'(s))) begin
          occupied[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    // Write the batch and its survivor mask once
    fcu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_hit[s] | reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk[s])
    );

    logic [LANES-1:0][LOCAL_WIDTH-1:0] data;
    logic [LANES-1:0]                  survivor;
    logic [LANES-1:0]                  issued;
    logic [LANES-1:0]                  answered;
    logic [LANES-1:0]                  vertex_new;

    always_ff @(posedge data_clk[s]) begin
      data <= write_data;
    end

    always_ff @(posedge data_clk[s]) begin
      if (reset) begin
        survivor <= '0;
      end else begin
        survivor <= write_survivor;
      end
    end

    // Update lane flags while the slot is in use
    fcu_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (write_hit[s] | occupied[s] | reset),
      .test_enable (scan_en),
      .gated_clk   (flag_clk[s])
    );

    always_ff @(posedge flag_clk[s]) begin
      if (reset || write_hit[s]) begin
        issued <= '0;
        answered <= '0;
        vertex_new <= '0;
      end else begin
        issued <= issued | issue_set[s];
        answered <= answered | answer_set[s];
        vertex_new <= vertex_new | answer_new[s];
      end
    end

    assign slot_data[s] = data;
    assign slot_survivor[s] = survivor;
    assign slot_issued[s] = issued;
    assign slot_answered[s] = answered;
    assign slot_new[s] = vertex_new;
  end

endmodule
