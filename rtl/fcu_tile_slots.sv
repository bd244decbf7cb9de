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
  output logic [SLOTS-1:0][LOCAL_WIDTH-1:0][LANES-1:0]  slot_planes,
  output logic [SLOTS-1:0][LANES-1:0]                   slot_survivor
);

  // A slot is written once per batch and read until the batch retires. The pointers tell which
  // slots hold a batch, so the slots need no reset.
  logic [SLOTS-1:0] write_hit;
  logic [SLOTS-1:0] data_clk;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_hit[s] = write_valid && (write_slot == SLOT_WIDTH'(s));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    fcu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_hit[s] | reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk[s])
    );

    logic [LOCAL_WIDTH-1:0][LANES-1:0] data;
    logic [LANES-1:0]                  survivor;

    // Write the batch
    always_ff @(posedge data_clk[s]) begin
      data <= write_planes;
      survivor <= write_survivor;
    end

    assign slot_planes[s] = data;
    assign slot_survivor[s] = survivor;
  end

endmodule
