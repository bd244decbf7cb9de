// Workload activity window

`timescale 1ns / 1ps

package workload_window_pkg;
  bit window_open = 0;
  longint bank_reads = 0;
  longint bank_writes = 0;
  longint bank_idle = 0;
endpackage

// Bench side: opens the window over the sustained run and checks the offered load
module workload_monitor #(
  parameter int WARM_UP = 500,
  parameter int WINDOW = 2000,
  parameter int SUSTAINED_STREAM = 2
) (
  input logic          clk,
  input int            stream_kind,
  input logic [63:0]   lane_valid,
  input logic [2047:0] lane_id,
  input logic [7:0]    lane_ready
);
  import workload_window_pkg::*;
  import "DPI-C" function void activity_window(input int open);

  typedef enum int {WAITING, WARMING, MEASURING, DONE} phase_t;
  phase_t phase = WAITING;
  int count = 0;
  realtime opened_at = 0;
  longint lanes_taken = 0;
  longint distinct_taken = 0;
  longint fresh_taken = 0;
  int lanes_low = 64;
  int distinct_low = 64;
  int full_cycles = 0;
  bit seen [bit [31:0]];

  // Count one accepted cycle
  task automatic sample();
    bit [31:0] batch [bit [31:0]];
    int lanes = 0;
    for (int lane = 0; lane < 64; lane++) begin
      if (lane_valid[lane] && lane_ready[lane / 8]) begin
        bit [31:0] id = lane_id[32 * lane +: 32];
        lanes++;
        if (!batch.exists(id) && !seen.exists(id)) begin
          fresh_taken++;
        end
        batch[id] = 1;
      end
    end
    foreach (batch[id]) begin
      seen[id] = 1;
    end
    lanes_taken += lanes;
    distinct_taken += batch.num();
    lanes_low = (lanes < lanes_low) ? lanes : lanes_low;
    distinct_low = (batch.num() < distinct_low) ? batch.num() : distinct_low;
    if (lanes == 64) begin
      full_cycles++;
    end
  endtask

  // Step through warm-up and window
  always @(posedge clk) begin
    case (phase)
      WAITING: begin
        if (stream_kind == SUSTAINED_STREAM) begin
          phase <= WARMING;
          count <= 1;
        end
      end
      WARMING: begin
        if (count == WARM_UP) begin
          phase <= MEASURING;
          count <= 0;
          opened_at = $realtime;
          window_open = 1;
          activity_window(1);
          $display("[%0t] activity: window opened for %0d cycles", $realtime, WINDOW);
        end else begin
          count <= count + 1;
        end
      end
      MEASURING: begin
        sample();
        if (count == WINDOW - 1) begin
          phase <= DONE;
          window_open = 0;
          activity_window(0);
          report();
        end
        count <= count + 1;
      end
      default: ;
    endcase
  end

  // Print the window's figures
  task automatic report();
    longint bank_cycles = 32 * longint'(WINDOW);
    $display("[%0t] activity: window closed, %0d cycles from %0.3f ns", $realtime, WINDOW, opened_at);
    $display("ACTIVITY window_start_ns %0.3f", opened_at);
    $display("ACTIVITY window_cycles %0d", WINDOW);
    $display("ACTIVITY lanes_per_cycle %0.2f", real'(lanes_taken) / WINDOW);
    $display("ACTIVITY lanes_per_cycle_min %0d", lanes_low);
    $display("ACTIVITY full_rate_cycles_pct %0.1f", 100.0 * full_cycles / WINDOW);
    $display("ACTIVITY distinct_ids_per_cycle %0.2f", real'(distinct_taken) / WINDOW);
    $display("ACTIVITY distinct_ids_per_cycle_min %0d", distinct_low);
    $display("ACTIVITY new_ids_per_cycle %0.2f", real'(fresh_taken) / WINDOW);
    $display("ACTIVITY bank_read_pct %0.1f", 100.0 * bank_reads / bank_cycles);
    $display("ACTIVITY bank_write_pct %0.1f", 100.0 * bank_writes / bank_cycles);
    $display("ACTIVITY bank_idle_cycles %0d", bank_idle);
  endtask

  final begin
    if (phase != DONE) begin
      $display("ACTIVITY window_cycles 0");
      $display("activity: the sustained run never reached the end of its window");
    end
  end
endmodule

// Bank side: counts the SRAM's port use inside the window
module bank_monitor (
  input logic clk,
  input logic read_enable,
  input logic write_enable
);
  import workload_window_pkg::*;

  // Sample at the falling edge, where the enables have settled and the window flag has moved
  always @(negedge clk) begin
    if (window_open) begin
      if (read_enable) begin
        bank_reads++;
      end else begin
        bank_idle++;
      end
      if (write_enable) begin
        bank_writes++;
      end
    end
  end
endmodule

bind fcu_tb workload_monitor u_workload_monitor (
  .clk         (clk),
  .stream_kind (stream_kind[0]),
  .lane_valid  (lane_valid),
  .lane_id     (lane_id),
  .lane_ready  (lane_ready)
);

bind fakeregfile_128x64 bank_monitor u_bank_monitor (
  .clk          (rclk),
  .read_enable  (ren_in),
  .write_enable (wen_in)
);
