// Tile response decode

module fcu_tile_response
  import fcu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic [GROUPS-1:0]                   rsp_valid,
  input  logic [GROUPS-1:0][TAG_WIDTH-1:0]    rsp_tag,
  input  logic [GROUPS-1:0]                   rsp_new,
  output logic [SLOTS-1:0][LANES-1:0]         answer_set,
  output logic [SLOTS-1:0][LANES-1:0]         answer_new,
  output logic [COUNT_WIDTH-1:0]              count_hit,
  output logic [COUNT_WIDTH-1:0]              count_new
);

  logic [GROUPS-1:0]                response_valid;
  logic [GROUPS-1:0][TAG_WIDTH-1:0] response_tag;
  logic [GROUPS-1:0]                response_new;
  logic [GROUPS-1:0][SLOTS-1:0]     slot_hit;
  logic [GROUPS-1:0][LANES-1:0]     lane_hit;

  function automatic logic [COUNT_WIDTH-1:0] ones(input logic [GROUPS-1:0] bits);
    logic [COUNT_WIDTH-1:0] total;
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + COUNT_WIDTH'(bits[g]);
    end
    return total;
  endfunction

  // Register the responses at the tile edge
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= '0;
    end else begin
      response_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= rsp_tag;
    response_new <= rsp_new;
  end

  // Decode each channel's tag
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_hit[g][s] = response_valid[g] && (response_tag[g][TAG_WIDTH-1:LANE_WIDTH] == SLOT_WIDTH'(s));
      end
      for (int k = 0; k < LANES; k++) begin
        lane_hit[g][k] = (response_tag[g][LANE_WIDTH-1:0] == LANE_WIDTH'(k));
      end
    end
  end

  // Merge the channels into per-lane flag writes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < LANES; k++) begin
        answer_set[s][k] = 1'b0;
        answer_new[s][k] = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
          answer_set[s][k] = answer_set[s][k] | (slot_hit[g][s] & lane_hit[g][k]);
          answer_new[s][k] = answer_new[s][k] | (slot_hit[g][s] & lane_hit[g][k] & response_new[g]);
        end
      end
    end
  end

  // Count hits and new vertices
  always_ff @(posedge clk) begin
    if (reset) begin
      count_hit <= '0;
      count_new <= '0;
    end else begin
      count_hit <= ones(response_valid & ~response_new);
      count_new <= ones(response_valid & response_new);
    end
  end

endmodule
