// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef UNIT
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  localparam time PERIOD = 10ns;

  logic              clk = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Leave the functional inputs open
  // They read as unknown, so a chain that depends on them in shift mode fails.
`ifdef UNIT
  fcu dut (
    .clk       (clk),
    .reg_clk   (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  fcu_tile dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          first_known [CHAINS];
  int          mismatches [CHAINS];
  int          early [CHAINS];
  int          checked [CHAINS];
  bit          stream [CHAINS][$];
  int unsigned state [CHAINS];

  // Draw the next bit of a chain's own pseudo-random stream
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int seed;
    int check_bits;
    int longest;
    int cycles;
    int failed;
    string name;

    // Read the traced chains
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("check_bits=%d", check_bits)) check_bits = 256;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) length[chain] = -1;
      name = $sformatf("inverted_%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) inverted[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9e37_79b9 * (chain + 1) + seed;
      first_known[chain] = -1;
    end
    if (longest == 0) longest = 4096;
    cycles = longest + check_bits;
    $display("scan: shifting %0d cycles through %0d chains, longest traced chain %0d", cycles,
             CHAINS, longest);

    // Shift and compare each output with its chain's stream, delayed by the traced length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain].push_back(next_bit(chain));
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD / 4) clk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!$isunknown(scan_out[chain]) && first_known[chain] < 0) first_known[chain] = cycle;
        if (length[chain] < 0) continue;
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) early[chain]++;
        end else begin
          checked[chain]++;
          if (scan_out[chain] !== (stream[chain][cycle - length[chain]] ^ inverted[chain])) begin
            if (mismatches[chain] < 3) begin
              $display("scan: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], stream[chain][cycle - length[chain]] ^ inverted[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
      if (cycle % 500 == 499) $display("scan: %0d cycles shifted", cycle + 1);
      #(PERIOD / 4) clk = 1'b1;
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = length[chain] >= 0 && first_known[chain] == length[chain] && mismatches[chain] == 0 &&
             early[chain] == 0 && checked[chain] > 0;
      if (!pass) failed++;
      $display("scan: chain %2d  traced %5d  first known at cycle %5d  %4d bits checked  %0d wrong  %s",
               chain, length[chain], first_known[chain], checked[chain], mismatches[chain] + early[chain],
               pass ? "PASS" : "FAIL");
    end
    $display("scan: %0d chains, %0d failed", CHAINS, failed);
    if (failed > 0) $error("scan: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
