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
  input  logic [LOCAL_WIDTH-1:0][LANES-1:0]             write_planes,
  input  logic [SLOTS-1:0][LANES-1:0]                   issue_set,
  input  logic [SLOTS-1:0][LANES-1:0]                   answer_set,
  input  logic [SLOTS-1:0][LANES-1:0]                   answer_new,
  input  logic                                          retire,
  input  logic [SLOT_WIDTH-1:0]                         retire_slot,
  output logic [SLOTS-1:0][LOCAL_WIDTH-1:0][LANES-1:0]  slot_planes,
  output logic [SLOTS-1:0][LANES-1:0]                   slot_open,
  output logic [SLOTS-1:0][LANES-1:0]                   slot_mark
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
    // Write the batch once
    fcu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_hit[s] | reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk[s])
    );

    logic [LOCAL_WIDTH-1:0][LANES-1:0] data;
    logic [LANES-1:0]                  open;
    logic [LANES-1:0]                  mark;

    always_ff @(posedge data_clk[s]) begin
      data <= write_planes;
    end

    // Update the lane states while the slot is in use
    // Open is a survivor still waiting for its response. Mark is issued while open, new once answered.
    fcu_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (write_hit[s] | occupied[s] | reset),
      .test_enable (scan_en),
      .gated_clk   (flag_clk[s])
    );

    always_ff @(posedge flag_clk[s]) begin
      if (reset) begin
        open <= '0;
        mark <= '0;
      end else if (write_hit[s]) begin
        open <= write_survivor;
        mark <= '0;
      end else begin
        open <= open & ~answer_set[s];
        mark <= (mark | issue_set[s]) & ~(answer_set[s] & ~answer_new[s]);
      end
    end

    assign slot_planes[s] = data;
    assign slot_open[s] = open;
    assign slot_mark[s] = mark;
  end

endmodule
