// Request queue of one tile for one bank

module fcu_bank_queue
  import fcu_pkg::*;
#(
  parameter int ENTRY_WIDTH = ROW_WIDTH + BIT_WIDTH + TAG_WIDTH
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [ENTRY_WIDTH-1:0] write_entry,
  input  logic                   pop,
  output logic                   not_empty,
  output logic                   waiting,
  output logic [ENTRY_WIDTH-1:0] head
);

  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             occupied;
  logic [1:0]             load;
  logic [1:0]             release_entry;
  logic                   entry_clk_0;
  logic                   entry_clk_1;
  logic [ENTRY_WIDTH-1:0] entry_0;
  logic [ENTRY_WIDTH-1:0] entry_1;

  assign load[0] = write & ~write_pointer;
  assign load[1] = write & write_pointer;
  assign release_entry[0] = pop & ~read_pointer;
  assign release_entry[1] = pop & read_pointer;

  // Store entries behind their own clock gates
  // The enables depend only on the write, so the late grant never reaches a gate.
  fcu_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (load[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk_0)
  );

  fcu_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (load[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk_1)
  );

  always_ff @(posedge entry_clk_0) begin
    entry_0 <= write_entry;
  end

  always_ff @(posedge entry_clk_1) begin
    entry_1 <= write_entry;
  end

  // Track pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupied <= 2'b00;
    end else begin
      write_pointer <= write_pointer ^ write;
      read_pointer <= read_pointer ^ pop;
      occupied <= (occupied | load) & ~release_entry;
    end
  end

  // Leave the head in place for the cycle of its grant
  // pop is the registered grant, so the entry leaves one edge after it was
  // granted and the crossbar reads it in between. It no longer waits then.
  assign not_empty = |occupied;
  assign waiting = (&occupied) | (not_empty & ~pop);
  assign head = read_pointer ? entry_1 : entry_0;

`ifndef SYNTHESIS
  // Arm the checks at the first reset
  // A random start state can break them in the cycles before the reset arrives.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the credit protocol
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      queue_overflow: assert (!(write && (&occupied)));
      queue_underflow: assert (!(pop && !not_empty));
    end
  end
`endif

endmodule
