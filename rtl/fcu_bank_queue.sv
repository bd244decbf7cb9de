// Request queue of one tile for one bank

module fcu_bank_queue
  import fcu_pkg::*;
#(
  parameter int ENTRY_WIDTH = REQUEST_WIDTH,
  parameter int DEPTH = QUEUE_DEPTH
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

  localparam int OCCUPANCY_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]                  write_pointer;
  logic [DEPTH-1:0]                  read_pointer;
  logic [OCCUPANCY_WIDTH-1:0]        count;
  logic [OCCUPANCY_WIDTH-1:0]        count_up;
  logic [OCCUPANCY_WIDTH-1:0]        count_down;
  logic [DEPTH-1:0]                  load;
  logic [DEPTH-1:0]                  entry_clk;
  logic [ENTRY_WIDTH-1:0]            entry [DEPTH];

  // Store entries behind their own clock gates
  // The enables depend only on the write, so the late grant never reaches a gate. Both pointers
  // are one-hot to keep decoders off the gate enables and the head select.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    assign load[i] = write & write_pointer[i];

    fcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= write_entry;
    end

    assign entry[i] = stored;
  end

  // Track pointers and occupancy
  // Both neighbours of the count are formed from the register, so the late write only selects.
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      if (write & ~pop) begin
        count <= count_up;
      end else if (pop & ~write) begin
        count <= count_down;
      end
    end
  end

  // Leave the head in place for the cycle of its grant
  // pop is the registered grant, so the entry leaves one edge after it was granted and the
  // crossbar reads it in between. It no longer waits then.
  assign not_empty = (count != '0);
  assign waiting = not_empty & ~(pop & (count == OCCUPANCY_WIDTH'(1)));

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({ENTRY_WIDTH{read_pointer[i]}} & entry[i]);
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

  // Check the credit protocol
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      queue_overflow: assert (!(write && count == OCCUPANCY_WIDTH'(DEPTH)));
      queue_underflow: assert (!(pop && !not_empty));
    end
  end
`endif

endmodule
