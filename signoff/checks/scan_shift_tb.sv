`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam int CHAINS = 16;
  localparam int COMPARED = 256;
  localparam real HALF_PERIOD = 2.5;
  localparam bit SHIFT = 1'b1;

  `include "slice_pins.svh"

  // shift clocks, both 200 MHz and in phase
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) axi_clk = ~axi_clk;

  int longest;
  int shifts_total;
  bit pattern [CHAINS][];
  int shifts = 0;
  int wrong [CHAINS];
  int unknown [CHAINS];
  int inverted [CHAINS];
  int first_wrong [CHAINS];

  // a different pseudo-random stream for every chain
  initial begin
    logic [31:0] state;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    shifts_total = longest + COMPARED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts_total];
      state = 32'h9e3779b9 * (chain + 1);
      for (int shift = 0; shift < shifts_total; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[0];
      end
      scan_in[chain] = pattern[chain][0];
      first_wrong[chain] = -1;
    end
  end

  always @(posedge clk) begin
    shifts++;
  end

  // bits out, compared once the chain is full
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      logic expected;
      index = shifts - CHAIN_LENGTH[chain];
      if (index >= 0 && index < COMPARED) begin
        expected = pattern[chain][index] ^ CHAIN_INVERTS[chain];
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) begin
            first_wrong[chain] = shifts;
          end
        end
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end
        if (scan_out[chain] === !expected) begin
          inverted[chain]++;
        end
      end
      if (shifts < shifts_total) begin
        scan_in[chain] = pattern[chain][shifts];
      end
    end
    if (shifts == shifts_total) begin
      report();
      $finish;
    end
  end

  function automatic void report();
    int passing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        passing++;
        $display("scan chain %0d: PASS %0d flops, %0d bits out after %0d shifts", chain, CHAIN_LENGTH[chain],
                 COMPARED, CHAIN_LENGTH[chain]);
      end else begin
        $display("scan chain %0d: FAIL %0d flops, %0d of %0d bits wrong from shift %0d, %0d unknown%s", chain,
                 CHAIN_LENGTH[chain], wrong[chain], COMPARED, first_wrong[chain], unknown[chain],
                 inverted[chain] == COMPARED ? ", all inverted" : "");
      end
    end
    $display("scan shift: %0d of %0d chains pass", passing, CHAINS);
  endfunction

endmodule
