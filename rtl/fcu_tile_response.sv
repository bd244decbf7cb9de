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

  // Decode each channel's tag into per-lane flag writes
  // The tag is {slot, lane}, which is exactly the lane's position in the flag vectors.
  always_comb begin
    answer_set = '0;
    answer_new = '0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [SLOTS*LANES-1:0] hit;
      hit = (SLOTS * LANES)'(response_valid[g]) << response_tag[g];
      answer_set = answer_set | hit;
      answer_new = answer_new | (hit & {SLOTS * LANES{response_new[g]}});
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
